Release 1.0: balanced chains, recorded run and the release run
==============================================================

The CI run on the first recorded layout's commit failed one item of the floorplan check: the
first-stage move of the fourth run had left chain 10 with 946 flops and chain 11 with 944,
against chains balanced within one flop. Scan stitching now hands the shortest chain the nearest
flop of a domain that it already holds (``61cfded``), so the chains hold 944 to 945 flops. The
layout changed with it, so it was recorded again.

The same CI run also showed the placed design at 61.3% utilization against 63% within one point.
The outline was frozen for the placement at CAM_DEPTH 48 and its die area is locked by the
specification, so the smaller design at 40 entries places 1.7 points low; the final layout
measures 62.9%, within the target. The miss is listed in ``signoff/pending`` under
``floorplan/utilization``, and the floorplan check reports it apart.

Recorded run
------------

``signoff run signoff/colne_hte.toml --record`` at ``61cfded`` (33 minutes, beside the CI run): SIGNOFF PASS, 28 passed, its figures written to ``runs/signoff.csv`` (``87ad8c7``).

Release run
-----------

A clean clone of ``61cfded``, with the specification's locked limits beside it as CI has them,
ran ``.ci/run`` with an empty HOME (14.4 minutes, ``ci: 10 passed, 0 failed``), was brought to
``87ad8c7`` (the recorded figures only), and ran ``make signoff`` (35.6 minutes, exit 0):

.. code-block:: text

   SIGNOFF PASS colne_hte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_lookup_latency_cycles=6 bench_insert_interval_cycles=2.56 bench_insert_interval_hot_cycles=2.23
            bench_insert_interval_alternating_cycles=2.21 bench_bist_cycles=2949 synth_cells=62006 die_area_um2=57869
            cell_area_um2=12051 wire_length_um=9.5084e+05 power_mw=183.8 setup_slack_ns=0.018824 hold_slack_ns=0.00815
   UTILIZATION PASSED   62.9%, target 63% within 1 point
   HOLD BUFFERS PASSED  5.10% of cell area, limit under 7%
   THRESHOLD FLAVOURS PASSED  SLVT 5.2% of cells, limit 32%
   SKEW PASSED          31.5 / 24.3 / 24.0 ps at slow / typical / fast, limit under 60 ps
   SCAN SIM PASSED      16 chains of 944 to 945 flops, 0 mismatches
   SCAN CAPTURE PASSED  12 captures and 24 skewed reruns on 15,116 flops, 0 mismatches; both L5 faults seen
   SEQUENCES PASSED     idcode, bypass, scan_mode, bist (BIST_CYCLES 2949, 2951 core cycles to DONE)
   HANDOFF CHECK PASSED SS model within 0.23 ps (setup, 284 ports) and 0.68 ps (clock-to-output, 89 ports)
   BENCH PASS           four-state run (xcheck)

The record check compared the run's 21 figures with ``runs/signoff.csv`` and passed. The
hand-off folder holds 21 views and reports with their SHA-256 in ``MANIFEST.sha256``.
``make handoff-bad`` and ``make targets-bad`` are not part of ``make signoff``. They were run
afterwards on the working build of the same layout (byte-identical DEF, netlist and parasitics),
and every damaged copy was rejected.

Timing, every mode at each corner (worst slack in ps, recorded run, same layout):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``, ``bist``
     - +18.8
     - +124.3
     - +170.7
     - +33.7
     - +19.4
     - +8.2
   * - ``scan_shift``, ``scan_capture``
     - +344.2
     - +380.0
     - +399.3
     - +29.0
     - +15.9
     - +8.2

The five worst setup paths at SS, the same in ``func`` and ``bist``, are all the learning port's
command register: ``lrn_valid`` fans out to the load enables of 130 input flops within the
port's 391 ps budget.

.. code-block:: text

   +18.8 ps  lrn_valid -> u_learn.in_key[40]$_DFFE_PP_
   +22.3 ps  lrn_valid -> u_learn.in_key[25]$_DFFE_PP_
   +23.6 ps  lrn_valid -> u_engine.dec_count_mask[7]$_DFFE_PP_
   +23.9 ps  lrn_valid -> u_learn.in_key[2]$_DFFE_PP_
   +24.3 ps  lrn_valid -> u_learn.in_key[95]$_DFFE_PP_

The worst hold path at FF is the same in all four modes, a CAM entry's key bit into the next
entry when the CAM compacts:

.. code-block:: text

   +8.2 ps  u_cam.g_entry[35].key_q[13]$_DFF_P_ -> u_cam.g_entry[33].key_q[13]$_DFF_P_

.. list-table:: Before and after the chain fix (sign-off figures)
   :header-rows: 1

   * - Figure
     - First recorded run (``9fbde57``)
     - Release (``87ad8c7``)
   * - Setup, hold slack (ps)
     - +18.2, +7.0
     - +18.8, +8.2
   * - Clock skew, clock slew (ps)
     - 40.2, 45.3
     - 30.2, 34.9
   * - Placed cells, utilization
     - 77,492, 62.9%
     - 77,142, 62.9%
   * - Power (estimate)
     - 183.1 mW
     - 183.8 mW
   * - IR drop VDD, VSS (estimate)
     - 1.63%, 2.03%
     - 1.60%, 2.04% (14.26 mV at a macro clock buffer beside count macro 0)
   * - IR drop, array moved by half a pitch
     - 1.63%, 1.49%
     - 1.61%, 1.40% (``make ir-shifted``)
   * - Global route
     - 26 edges one track over the reserve
     - 25 edges one track over the reserve, none short of tracks
   * - Chains
     - 944 to 946 flops
     - 944 to 945 flops

Repeatable layout
-----------------

Two builds of one commit gave byte-identical ``final.def``, ``final.v`` and ``final.spef``: the
clean clone's CI build of ``61cfded`` (on CPUs 8 to 14) and the working build (on CPUs 0 to 7),
both with 8 threads; the same held for ``82ce63a`` and for the grid trial's commit, where every
placement database also matched. The merged GDS files differ only in the time stamps of their
library and cell headers (311 records, no other byte). The earlier report that placement was not
repeatable could not be reproduced, and its cause is not known; no setting was changed for it.

Not run or open
---------------

A last clean clone of ``fdef24b`` (documents changed since ``87ad8c7``) passed ``.ci/run`` in 13.1
minutes, ``ci: 10 passed, 0 failed``.

- ``floorplan/utilization``: 61.3% on the placed design, listed in ``signoff/pending``.
- The macros' figures rest on typical-only views and are estimates.
