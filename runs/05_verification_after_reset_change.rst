Verification after the reset change
===================================

The reset change broke four bench runs, as intended, since they still checked the former timing::

    fail run/test=reset_clk: BENCH FAIL 282 errors, after: ERROR cycle 1278 time 1199000:
        ports active while rst_n is low: req_ready 11111111 rsp_valid 11111111 wake_valid 00000000

The bench now holds the ports to the interface's new text: transfers in the first three ``clk``
edges after ``rst_n`` falls are taken and then dropped, and from the fourth edge ``req_ready``,
``rsp_valid`` and ``wake_valid`` are low. With the edge count set one too early, ``reset_clk``,
``reset_apb``, ``reset_all`` and ``bist`` fail, so the check is seen to bite.

The first mutant run could not start: with no mutant on, 11 of 12 runs failed on the RTL as Yosys
reads it::

    error run: with no mutant on, run test=workload of qm_tb does not pass on the RTL as Yosys
        reads it: BENCH FAIL 35 errors, after: ... drain: traffic still open after 20000 cycles

Two causes. The clock gate's enable latch, read flat, races the clock edge, so ``qm_clock_gate``
is kept as written (``[[mutants.keep]]``, with its reason). And the core port wrote one slot's lane
select through a variable part-select, which Yosys writes out in a form that Verilator reads
differently. The port now writes it through constant indices, and the core port is mutated like
every other module.

With new directed cases in ``+test=blocking`` (wake floods that must not stall a slice) the mutants
went from 22 of 30 caught to 26 of 30. Once the core port was mutated too, a fault in the slot
compare of its head bypass survived: it adds one cycle to the pops of one core from one slice. The
latency run now requires exactly 10 cycles for isolated pops of every core from every slice, on
both parities of the reorder slot (96 pops), and catches it; with the mutant on, core 4's pops from
slice 2 take 11 cycles. The final run (``signoff run signoff/qm_top.toml --only
lock,design,bench,mutants``, 451 s for mutants) catches 26 of 30 (86.7%, bar 85%) and 18 of 20 in
control logic (90%, bar 70%). The survivors that stay:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test at the ports reaches it
   * - ``qm_config_bridge`` word select of an abandoned access
     - it can only differ for an access abandoned by ``preset_n``, whose read data is never delivered
   * - ``qm_apb_slave`` read data during a write
     - the interface does not define ``apb_prdata`` of a write
   * - ``qm_slice_control`` ``open`` rising early in the sweep
     - nothing reaches a slice during its sweep, because the ports and the APB crossing wait for all four
   * - ``qm_wake_store`` read pointer of SRAM 0
     - it changes only which core's queue is served first, and every queue keeps its order
   * - ``qm_pipeline`` ``tag_valid`` enable stuck at 1
     - a power-saving enable: the lane register loads only on ``token_valid``
   * - ``qm_wake_store`` ``read_valid[0]`` in ``pop``
     - with an empty read buffer the shift moves nothing

Coverage of all twelve runs: 99.6% of lines (821 of 824) and 97.1% of branches (435 of 448). The
misses are the TAP's Pause-DR and Pause-IR states and the ``test_mode`` branch of the reset
synchronizer, which only scan test uses.

The twelve runs take about 11 s of simulation, 66 s with the Verilator build.
