Run 03: crossings on the placed netlist
=======================================

The crossings check of the sign-off found 734 crossings without an entry,
among them the raw ``rst_n`` reaching ``u_verdict_fifo.write_pointer[3]`` and
``presetn`` reaching the APB synchronizers in functional mode::

    fail unlisted/func: 734 crossings with no [[crossing]] entry: presetn
    (asynchronous) to u_host.u_core_running_sync.stage_2 (pclk), rst_n
    (asynchronous) to u_core_running_sync.stage_1 (pclk), rst_n
    (asynchronous) to u_verdict_fifo.write_pointer[3] (clk) and 10 more.

The reset synchronizer's test bypass was written as a mux, and synthesis
built it as an OA222 with the consensus term ``(rst_n | stage_2)``, which
keeps the pin live even with ``test_mode`` at 0. The bypass is now
``stage_2 | (test_mode & reset_n_in)``, the same function since ``stage_2``
is cleared whenever the pin is low, with no consensus term. The same arc had
needed a false path from ``presetn`` to ``apb_pready``, which was then
dropped.

After the change, with the crossing entries of the sign-off configuration,
the crossings check passed 8 of 8 items on the placed netlist of run 04.
