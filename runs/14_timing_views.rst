Run 14: timing views against flat timing
========================================

``make handoff timing-views`` ran at 4 threads on commit eab914d, first in a
build folder that held the synthesized netlist, then from a clean checkout,
where synthesis, layout, views and comparison took 2 minutes 14 seconds. The
RTL, constraints and layout scripts are those of run 08 (commit 7dd3870).
The two layouts came out identical, byte for byte in their DEF, with the
18,320 cells and 2,749.2 um2 of run 08. Every view of the two builds was
equal, the GDS but for the time stamps of its records, and so were the two
comparison reports.

``make handoff`` wrote all of its files: ``tcb.gds`` (no shape on a layer of
M8, M9, V7, V8 or V9), ``tcb.lef`` with the reserved band free, ``tcb.v``,
``tcb_ss.lib``, ``tcb_tt.lib``, ``tcb_ff.lib``, the SPEF of each corner,
``tcb_func.sdc``, ``tcb_shift.sdc`` and ``tech.lef``. The log of each Liberty
session reads the ten kit files of its own corner and no other, and the
views' headers give 0.63 V, 0.70 V and 0.77 V. The abstract check printed::

    abstract: reserved band on M7 from x 88.092 to 176.184 um
    abstract: supply straps on M7, VDD 16, VSS 17
    abstract: PASS, 0 faults

``make timing-views`` times each corner in two sessions of the open timer.
One reads the routed netlist with the corner's SPEF and ``tcb_func.sdc``. The
other reads the corner's Liberty view in a wrapper that puts the same
constraints on the same ports, with the constraints' 5% derate standing for
the chip level's own. The port delays of the constraints count from the
clock arrival at one register. The timer takes that register's late arrival
for setup at both ends of a port path and its early arrival for hold, so the
wrapper's virtual clocks get the same two figures as their latency:

======  =================  ===========  ==========
Corner  Clock              Early (ps)   Late (ps)
======  =================  ===========  ==========
SS      ``clk``            250.09       292.26
SS      ``pclk``           133.91       155.39
TT      ``clk``            187.20       217.26
TT      ``pclk``           103.38       119.28
FF      ``clk``            151.50       174.66
FF      ``pclk``           86.79        99.60
======  =================  ===========  ==========

Every compared path agreed within 1% of its clock period. The worst was
``verdict_ready`` at SS::

    largest difference 0.87% of the period: -8.19 ps, SS verdict_ready setup
    view_timing: PASS, tolerance 1% of the clock period

Slack in ps, where a pattern gives its worst bit. The last column is the view
without the derate.

SS:

===================  =====  ======  ======  ==========  =========
Port                 Check  Flat    View    Difference  No derate
===================  =====  ======  ======  ==========  =========
``desc_valid``       setup  334.6   334.6   +0.0        335.1
``desc_data[*]``     setup  59.8    59.8    +0.1        60.3
``verdict_ready``    setup  109.1   100.9   -8.2        101.3
``apb_pwdata[*]``    setup  5122.2  5122.1  -0.1        5122.4
``desc_ready``       setup  230.4   230.5   +0.0        258.8
``verdict_valid``    setup  212.4   211.9   -0.5        236.8
``verdict_data[*]``  setup  157.0   156.5   -0.6        184.1
``apb_prdata[*]``    setup  5187.6  5187.2  -0.4        5208.1
``desc_valid``       hold   59.6    59.6    -0.1        60.1
``desc_data[*]``     hold   174.5   174.3   -0.2        174.9
``verdict_ready``    hold   83.0    77.4    -5.6        78.0
``apb_pwdata[*]``    hold   27.3    28.7    +1.4        29.8
``desc_ready``       hold   222.9   222.8   -0.0        248.2
``verdict_valid``    hold   171.5   171.2   -0.2        193.8
``verdict_data[*]``  hold   146.3   146.1   -0.2        167.4
``apb_prdata[*]``    hold   140.9   141.0   +0.1        155.9
===================  =====  ======  ======  ==========  =========

TT:

===================  =====  ======  ======  ==========  =========
Port                 Check  Flat    View    Difference  No derate
===================  =====  ======  ======  ==========  =========
``desc_valid``       setup  391.5   391.6   +0.1        391.9
``desc_data[*]``     setup  212.3   212.4   +0.1        212.7
``verdict_ready``    setup  204.4   198.4   -6.0        198.8
``apb_pwdata[*]``    setup  5230.4  5230.3  -0.1        5230.5
``desc_ready``       setup  319.5   319.3   -0.2        339.8
``verdict_valid``    setup  281.7   281.2   -0.4        299.3
``verdict_data[*]``  setup  246.8   246.4   -0.3        266.1
``apb_prdata[*]``    setup  5277.0  5276.7  -0.3        5291.6
``desc_valid``       hold   41.7    41.6    -0.1        42.0
``desc_data[*]``     hold   120.4   120.3   -0.1        120.7
``verdict_ready``    hold   56.2    56.1    -0.1        56.5
``apb_pwdata[*]``    hold   23.9    25.6    +1.7        26.4
``desc_ready``       hold   149.0   149.0   -0.0        167.1
``verdict_valid``    hold   116.8   116.8   -0.0        133.2
``verdict_data[*]``  hold   102.1   102.0   -0.1        117.6
``apb_prdata[*]``    hold   97.1    96.9    -0.2        107.9
===================  =====  ======  ======  ==========  =========

FF:

===================  =====  ======  ======  ==========  =========
Port                 Check  Flat    View    Difference  No derate
===================  =====  ======  ======  ==========  =========
``desc_valid``       setup  421.9   422.0   +0.1        422.3
``desc_data[*]``     setup  296.6   296.6   -0.1        296.8
``verdict_ready``    setup  257.4   252.4   -5.0        252.7
``apb_pwdata[*]``    setup  5288.7  5288.7  +0.0        5288.9
``desc_ready``       setup  370.0   369.8   -0.2        385.9
``verdict_valid``    setup  320.1   319.7   -0.4        333.9
``verdict_data[*]``  setup  290.7   290.4   -0.3        306.0
``apb_prdata[*]``    setup  5329.3  5329.2  -0.1        5340.6
``desc_valid``       hold   32.5    32.4    -0.1        32.7
``desc_data[*]``     hold   85.8    85.6    -0.1        85.9
``verdict_ready``    hold   39.5    39.4    -0.1        39.7
``apb_pwdata[*]``    hold   18.6    19.5    +0.9        19.9
``desc_ready``       hold   105.6   105.4   -0.2        119.4
``verdict_valid``    hold   84.8    84.6    -0.2        97.5
``verdict_data[*]``  hold   74.9    74.7    -0.2        87.0
``apb_prdata[*]``    hold   69.6    69.5    -0.1        78.2
===================  =====  ======  ======  ==========  =========

The report also holds ``desc_data[0]``, ``desc_data[95]``, ``verdict_data[0]``,
``verdict_data[31]``, ``apb_psel`` and ``apb_pready``, all within 0.6 ps.

The derate decides the register-to-port paths. Their arcs in the views carry
none, and without the chip level's 5% these paths read 15 to 28 ps more slack
than flat timing at SS (9 to 16 ps at FF), which would hide as much setup
and hold at the chip level. The port-to-register checks carry the block's
derate already and moved by at most 1.1 ps, the share of the driving cell.

The gap on ``verdict_ready`` comes neither from the driving cell, the corner
nor the derate. The port reaches 35 registers of the verdict FIFO through
``rebuffer2129``, which drives 63 pins. At the same slews (20 ps at ``clk``,
10 ps at the port) the open timer's worst check of the 35 needs 46.5 ps of
setup, and the view's table gives 54.7 ps. Single-register ports match to
0.1 ps at the same point (``desc_data[0]``: 160.0 against 159.9).

The views are written by the router's timer, and in a session of that timer
on the routed database the flat path reads 100.88 ps of slack, the view's
figure. The two timers differ on one arc of the path, the AO33x2 behind the
63-pin net. The open timer gives::

             61.03    1.46  886.92 v _15621_/B1 (AO33x2_ASAP7_75t_L)
      1.48   22.95   59.97  946.89 v _15621_/Y (AO33x2_ASAP7_75t_L)

and the router's timer gives the same arc 68.18 ps, with an input slew of
61.00 ps and the same load of 1.48 fF.

The view is therefore 8.2 ps pessimistic against the open timer at SS, and
exact against the timer that wrote it. The hold gap at SS (5.6 ps) and the
setup gaps at TT and FF (6.0 and 5.0 ps) lie on the same port and were not
traced further. The claim of the integration notes stands, now with the
figures of this run. The hold figure of ``apb_pwdata[*]``
is the only optimistic gap above 0.1 ps, 1.7 ps at most, on a ``pclk`` path
with 24 ps of slack.

``make timing-views-faults`` reads the slow view at FF. The comparison then
fails at 25 of the 28 FF paths, the largest by 248.4 ps::

    FAIL FF desc_valid setup: view 448.29 against flat 421.93
    FAIL FF desc_data[0] setup: view 199.50 against flat 312.92
    view_timing: FAIL, tolerance 1% of the clock period

Not checked: the views hold ``func`` mode only, so shift timing at the chip
level rests on the netlist, SPEF and ``tcb_shift.sdc`` and was not compared.
The ports under a path exception (``rst_n``, ``presetn``, ``scan_in``,
``scan_out``) have no arcs in the views, and ``apb_paddr``, ``apb_pwrite``,
``apb_penable`` and ``apb_pslverr`` were not compared one by one. The sign-off
command's own timer was not compared with the views. No compared port path
passes an SRAM, so the SRAMs' typical-only views do not enter these figures.
