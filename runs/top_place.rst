Top placement
=============

The top's first placement, on the first complete RTL, missed setup by
411 ps with 36.6 ns of TNS. Grouping the failing endpoints by unit gave 296
in the drift estimator, 55 in the capture sequencer, 45 in the coefficient
interpolator and 10 in the register file. The worst paths:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - path
     - cause
     - fix
   * - -411.3
     - ``u_drift_est/t[0]`` to ``u_corr/part_high[34]``, 26 levels
     - operand select (fanout about 330) and a 24x12 partial product in one
       stage
     - operand registered, capture sample Booth-recoded once per sweep,
       product in three stages, decodes copied per 32 loads
   * - -159.5
     - ``hresetn`` to the clk synchronizer
     - a 1.0 ns input delay against a bound of one clk period
     - the crossing bound is the AHB budget plus one period
   * - -84.0
     - ``u_peak/op[1]`` to ``u_peak/quotient[0]``, 17 levels
     - op decode and a wide add in one cycle
     - decode registered, adds split into halves
   * - -67.8
     - ``core_rst_n`` to ``u_cap_sequencer/corr[23]``
     - one reset register for the whole die, 300 ps of buffers
     - one kept reset register for each unit and lane
   * - -36.5
     - ``scan_in[7]`` to lane 7
     - a half-period budget on a scan input in the functional mode
     - scan ports get a quarter of the period outside

Hold read -71.6 ps on the lanes' outputs, but that came from timing both
corners in one session, where the fast analysis used the slow view's clock
tree delay. Each corner is now reported in a session of its own, as
sign-off does.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-2
   * - WNS at SS
     - -411.3 ps
     - +5.8 ps
   * - TNS
     - -36,570.8 ps
     - 0
   * - hold at FF
     - -71.6 ps (corners mixed)
     - -11.6 ps, before hold repair
   * - worst path
     - drift correlator
     - ``u_ratio_tracker/sample[15]``, 13 levels

The remaining near-critical paths of top-place-2 are the ratio tracker's
filter subtract (+5.8 ps), the capture sample's haul from the lane results to
the estimator in the north-east (+8.3 ps), the register read multiplexer
(+13.2 ps) and the capture write count into the sequencer (+17.8 ps).

top-place-3 reran the top on the current RTL and constraints (clock ports
now have a driving cell, and the correlator's reduced rows are registered
element by element). It reads -24.2 ps WNS and -51.1 ps TNS, inside the
-47 ps target for placement but no longer clean. The worst path is the
capture sample for the estimator:

.. code-block:: text

      slack  levels bufs   from                   to                     endpoint
      -24.2  8     5      u_regs                 u_drift_est            u_drift_est/cap_sample_1[23]$_SDFFE_PN0P_/D
      -20.4  11    4      u_ratio_tracker        u_ratio_tracker        u_ratio_tracker/sample[14]$_SDFFE_PN0P_/D
       -6.5  12    3      u_ratio_tracker        u_ratio_tracker        u_ratio_tracker/sample[15]$_SDFFE_PN0P_/D
        5.6  9     3      u_regs                 u_drift_est            u_drift_est/cap_sample_1[16]$_SDFFE_PN0P_/D
        6.5  10    3      u_ratio_tracker        u_ratio_tracker        u_ratio_tracker/sample[13]$_SDFFE_PN0P_/D
        9.7  9     3      u_regs                 u_drift_est            u_drift_est/cap_sample_1[9]$_SDFFE_PN0P_/D
        9.8  9     2      u_regs                 u_drift_est            u_drift_est/cap_sample_1[22]$_SDFFE_PN0P_/D
       10.0  9     3      u_regs                 u_drift_est            u_drift_est/cap_sample_1[15]$_SDFFE_PN0P_/D

It starts at ``u_regs`` (the ``cap_channel`` select) and runs 8 levels and
5 buffers from the lane results in the south band to the estimator in the
north-east. Registering the selected lane's 96 bits at the south band
before the long haul removes it, and is the next RTL change. The ratio
tracker's filter subtract follows at -20.4 ps (11 levels), because ABC maps
its 33-bit subtract close to a ripple chain.
