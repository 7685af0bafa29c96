Recorded whole sign-off: SIGNOFF PASS
=====================================

Run: ``signoff run signoff/colne_hte.toml --record`` (33 minutes, on eight cores) on the layout of
the fourth run, at ``9fbde57``: the same committed flow inputs, checked by a ``make final`` that
redid no stage. It wrote the 19 main figures to ``runs/signoff.csv``, which later runs must meet
within 2%.

.. code-block:: text

   SIGNOFF PASS colne_hte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_lookup_latency_cycles=6 bench_insert_interval_cycles=2.56 bench_insert_interval_hot_cycles=2.23
            bench_insert_interval_alternating_cycles=2.21 bench_bist_cycles=2949 synth_cells=62006 die_area_um2=57869
            core_area_um2=56820 cell_area_um2=12043 wire_length_um=9.5154e+05 power_mw=183.08 period_ns=0.8333
            setup_slack_ns=0.018233 hold_slack_ns=0.007004 core_aspect_ratio=1.4005
   ir          drop/VDD 1.63%, drop/VSS 2.03% (14.19 mV), both at the 256 points of power.sources
   mutants     survivor 99 (control): rtl/insert_engine.sv:303 'cmp_op == CMD_MOVE' stuck at 1
               survivor 103 (control): rtl/insert_engine.sv:823 'mr_sub == 2'(s)' stuck at 1

The two surviving mutants are those that the bench notes explain. Neither changes anything that
the interface specification fixes: the first holds ``lrn_ready`` low in a few more cycles at the
same insert rate, the second issues a bucket move's source read to all four sub-tables. The
mutant on the scan-mode buffer that survived the fourth run is caught.

Timing, every mode at each corner (worst slack in ps, from sign-off's reports):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +18.2
     - +119.4
     - +173.4
     - +23.4
     - +11.8
     - +7.8
   * - ``bist``
     - +18.2
     - +119.4
     - +173.4
     - +23.4
     - +11.8
     - +7.8
   * - ``scan_shift``
     - +299.3
     - +357.3
     - +389.1
     - +21.4
     - +13.0
     - +7.0
   * - ``scan_capture``
     - +299.3
     - +357.3
     - +389.1
     - +21.4
     - +13.0
     - +7.0

The five worst setup paths at SS are the same in ``func`` and ``bist``:

.. code-block:: text

   +18.2 ps  u_apb.busy_q$_SDFFE_PP0P_ -> u_apb.access_addr_q[7]$_DFFE_PP_   (clk)
   +19.9 ps  u_apb.busy_q$_SDFFE_PP0P_ -> u_apb.access_addr_q[6]$_DFFE_PP_   (clk)
   +23.3 ps  lrn_valid -> u_learn.in_key[52]$_DFFE_PP_                       (clk, port budget)
   +23.4 ps  lrn_valid -> u_learn.in_key[8]$_DFFE_PP_                        (clk, port budget)
   +24.2 ps  lrn_valid -> u_learn.in_key[90]$_DFFE_PP_                       (clk, port budget)

The first is the APB unit's core-side capture of the access address: ``busy_q`` fans out through
an AND4 and two inverters to 22 enables: 763 ps of data path against 782 ps allowed after the
uncertainty and the pessimism removal. The learning-port paths are the input budget of 391 ps to the command register.

The worst hold path at FF is the same in every mode, the learning port's input register:

.. code-block:: text

   func, bist            +7.8 ps  lrn_key[62] -> u_learn.in_key[62]$_DFFE_PP_
   scan_shift, capture   +7.0 ps  lrn_key[62] -> u_learn.in_key[62]$_DFFE_PP_

.. list-table:: Other figures of the run and the project's scripts on the same layout
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, synthesized cells
     - 77,492 and 62,006
   * - Utilization (sign-off; ``make targets``)
     - 62.9%; 62.9% within one point of 63%
   * - Clock skew and slew (sign-off)
     - 40.2 ps and 45.3 ps; own check 43.6 ps at TT, 38.3 ps at FF
   * - Hold buffers, SLVT cells (``make targets``)
     - 5.21% of cell area, 5.1% of cells
   * - Power at the workload (estimate)
     - 183.1 mW, 151.6 mW of it in the macros
   * - Coverage, mutants
     - 98.8% of lines and 96.9% of branches; 100% of all and 90% of control mutants
   * - Scan shift, xcheck
     - 16 chains of 944 to 946 flops, 0 mismatches; four-state run passed

``make targets``, ``make targets-bad``, ``make scan-sim`` and ``make xcheck`` were run on this
layout by hand after the sign-off; the release run repeats them as part of ``make signoff``.
