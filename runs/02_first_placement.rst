Run 02: first placement
=======================

The first floorplan placed the 22 macros by the architecture's plan and sized
the core from the netlist. At 48% utilization the core would have been about
256 um wide, which the plan's macro columns did not fit, so this run grew the
outline to the least size that held them: a core of 271.8 x 194.4 um at
44.65%.

::

    floorplan: utilization 44.65% (target 48%)
    place: WNS +35 ps, TNS 0 (SS, ideal clocks)
    global route (trial): overflow 0, tightest gcell 121% over template 1

The floorplan check failed only on utilization. Since the 48% starting
utilization is a target and is never relaxed, the next floorplan (run 04)
packs the macros to fit the 48% outline instead.
