Lane clock tree
===============

The lane's datapath sits behind two levels of clock gating: the coarse gate
in the RTL, then the gates that Yosys infers for register enables. The tree
builder padded the ungated pin registers and the SRAM with delay buffers
(``CTS-0036 inserted 19 delay buffers``), for an insertion delay of about
300 ps, and at FF those padded branches arrive about 40 ps after the gated
ones. Hold repair then needed 1,080 buffers and stopped at its default limit
(``RSZ-0060 Max buffer count reached``) until the limit was raised to 40%.
After that the lane reads +63.1 ps setup and +4.9 ps hold at this stage.

This contradicts finding R10 of the review, which puts the port registers
on one early, ungated branch. The fix is a hand-built branch for the pin
registers or a limit on nested gating, and it is open.
