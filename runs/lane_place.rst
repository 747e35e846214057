Lane placement
==============

The first placement of the lane failed setup by 793 ps, all of it on one
net:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: res_data[86]$_DFFE_PP_
        471.5  471.5 v input external delay
     9  12.1  71.4  35.6  507.1 v scan_en (in)
     9  13.3  27.8  63.3  570.4 v load_slew55/Y (BUFx10_ASAP7_75t_R)
    ...                          (22 more buffers in a chain)
    15  18.0  30.8  55.1 1650.7 v load_slew12/Y (BUFx12_ASAP7_75t_R)
                            -793.1   slack (VIOLATED)

The flow had left ``scan_en`` free, so that shift paths would get hold
repair, and the resizer had buffered its 676 SE pins as one chain. Excluding
that net the lane had +142 ps. The scan flops' SI checks carry no
condition, so the flow now holds ``scan_en`` at 0 like sign-off's functional
mode, keeps the net from the resizer during global placement, and builds a
leaf, branch and root tree for it by location afterwards.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-place-1
     - lane-place-2
   * - WNS at SS
     - -793.1 ps
     - +119.3 ps
   * - TNS
     - -162,278.8 ps
     - 0
   * - worst path
     - scan_en buffer chain
     - coef_q into the multiplier's first stage, 11 levels

Hold at FF reads -10.9 ps before hold repair, on the SRAM's write-data pins,
which need 50 ps of hold.
