First synthesis: serial hash chains
===================================

Run: ``make synth`` on the full design at CAM_DEPTH 40, slow corner, before the hash units
were rebuilt as trees.

The first netlist missed the 833 ps clock by 714 ps by synthesis's own wire estimate. Every one
of the twenty worst paths ran from ``u_lookup`` or ``u_learn`` key registers to the bucket index
registers. The CRC is written as a loop over the 104 key bits, and synthesis kept it as XOR
chains about 45 gates deep.

Fix: the synthesis script rebuilds those XOR chains as balanced trees. The RTL is unchanged.
The netlist with trees has 62,476 cells; the cell count of the first netlist was not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains
     - Trees
   * - Worst setup, synthesis estimate (ps)
     - -714
     - -56

The remaining miss at synthesis was ``lrn_ready``, which placement then met (see the placement
record).
