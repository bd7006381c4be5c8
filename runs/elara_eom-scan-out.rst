elara_eom lane scan outputs against a func budget
=================================================

Func mode gives ``scan_out[0]`` to ``scan_out[39]`` no output delay: the
lanes' chains drive them, and in func mode their last flip-flops are
functional ones. To see how far the final layout is from a budget, the probe
``flow/elara_eom/scan_out_budget.tcl`` puts on each output one cycle of the
clock of its chain's last flip-flop, counted from that clock's mean arrival
(as the top's own chains have), and reads the flow's extraction at SS. It
changes no database. It runs in the layout tool as the flow's stages do
(``place_and_route`` of ``tools/tools.mk``, with ``BUILD_DIR=build/top_flow``
and one thread), and writes ``build/top_flow/reports/final_scan_out_budget.txt``.

Lane L drives ``scan_out[5L]`` to ``[5L+3]`` from its four core_clk chains
and ``scan_out[5L+4]`` from its rx_clk chain.

``elara_eom-scan-out-1``: final layout of commit 47c22bc (flow figures
setup +30.4 ps, hold +25.1 ps), slack in ps at SS:

.. code-block:: text

   scan_out[0]  -344.3  scan_out[1]  -355.2  scan_out[2]  -348.6  scan_out[3]  -353.0  scan_out[4]  -186.8
   scan_out[5]    34.7  scan_out[6]  -241.6  scan_out[7]  -204.3  scan_out[8]  -246.7  scan_out[9]   228.6
   scan_out[10]   98.2  scan_out[11]   89.1  scan_out[12]   79.2  scan_out[13]  100.9  scan_out[14]  247.0
   scan_out[15]  -91.7  scan_out[16] -129.1  scan_out[17]  -89.1  scan_out[18] -245.0  scan_out[19]    1.4
   scan_out[20] -306.9  scan_out[21] -448.0  scan_out[22] -324.1  scan_out[23] -382.2  scan_out[24] -266.2
   scan_out[25] -693.7  scan_out[26] -639.8  scan_out[27] -592.5  scan_out[28] -581.4  scan_out[29] -488.3
   scan_out[30] -894.9  scan_out[31] -594.3  scan_out[32] -576.1  scan_out[33] -633.5  scan_out[34] -595.1
   scan_out[35] -896.8  scan_out[36] -984.9  scan_out[37] -900.1  scan_out[38] -951.4  scan_out[39] -616.8

Nine of the 40 meet. The worst path, ``u_lane[7]/scan_out[1]`` to
``scan_out[36]``:

.. code-block:: text

   344.8 ^ u_lane[7]/core_clk (eom_lane)
   911.6 ^ u_lane[7]/scan_out[1] (eom_lane)          566.8 ps inside the lane
          28 buffers, BUFx2 to BUFx6f (load_slew*, rebuffer*)
  2273.7 ^ scan_out[36] (out)                        1362.1 ps across the top
  1288.9   data required time (capture at u_fitter.row_buffer[105], 1290.3 ps)
  -984.9   slack

Diagnosis
---------

With no budget in func mode, nothing times these nets in the flow: the
placer's repair buffers them for slew and length only, with cells of drive 2
to 6 every 30 to 40 um, and the net layers hold them to M6 and M7. About
1.36 ns of each far path lies in that chain. Inside the lane, 567 ps pass
from its core_clk pin to its scan_out pin (the lane's tree and the chain's
last flip-flop to the pin), so a far lane has about 380 ps for the top's
wire at SS. A chain of placed BUFx12f repeaters on M6 and M7, as the raw
core reset has (one repeater above each lane's pin, +188.7 ps of margin to
lane 7 within 600 ps), would give the top's part a budget it can be held
to. That change was not made in this run: the outputs keep a budget in
shift mode alone, and the pending list names them.
