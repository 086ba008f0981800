Testbench and protocol models
=============================

The twelve bench runs, written from the interface, passed on the RTL before the reset change:
``signoff run signoff/qm_top.toml --only design,bench`` gave design 14 of 14 and bench 17 of 17,
with ``bench_ops_per_kcycle`` 8000 and ``bench_pop_latency_cycles`` 10. The runs take about 4.4 s
of simulation, 39 to 41 s with the Verilator build.

The first full pass failed one run::

    fail run/test=reset_apb: BENCH FAIL 66 errors, after: ERROR cycle 12031 time 11285000:
        APB access to 59d0 never completed

The APB slave started an access only on a setup phase that it saw after its reset synchronizer had
released, so an access whose setup phase fell in the two ``pclk`` edges after ``preset_n`` rose was
never answered. The slave now also starts on an access phase with no answer pending, and the run
passes.

``make model`` ran both Murphi models and the three variants with earlier rules (2 min 45 s, one
thread):

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
   * - ``qm_messages`` (wakes released, core remembers an early wake)
     - no error
     - 48,656
   * - ``qm_pipeline`` (S0 to S4 and the forwarding copies hold)
     - no error
     - 3,187,856
   * - ``qm_messages`` with wakes held behind responses
     - deadlock, as expected
     - 3,829
   * - ``qm_messages`` with a core that drops an early wake
     - thread asleep beside a token, as expected
     - 771
   * - ``qm_pipeline`` with every stage and lane held
     - response repeated, as expected
     - 32,799

``tests/bist/run.sh`` injected 165 faults of every class into the three macro types and found all of
them, with the clean macros passing (168 of 168 checks, Icarus and Verilator).
