Option-area size at the first synthesis
=======================================

The largest option area, ``OPT_WORDS``, is a parameter of the top that may lie between 16 and 24
words. The block is planned at about 50,000 standard cells, and ``OPT_WORDS`` is the value in that
range whose netlist comes nearest that count. We synthesized the real RTL at 16, 20 and 24 words
with the flow's own script (``make synth OPT_WORDS=N``, each into a scratch folder under
``build/flow``), with the RTL unchanged, RVT flops and ABC mapping for delay over RVT, LVT and SLVT
at the slow corner. The RTL changed between two rounds of synthesis, so both rounds are given. The
second is the netlist that the flow now builds.

.. list-table:: Cells and area after synthesis, before scan insertion
   :header-rows: 1

   * - OPT_WORDS
     - cells (first round)
     - cells (current RTL)
     - cell area, current RTL (um2)
     - flops
     - SLVT share
   * - 16
     - 69,598
     - 71,689
     - 9,240
     - 11,492
     - 10.2%
   * - 20
     - 74,128
     - 76,479
     - 9,821
     - 11,928
     - 10.2%
   * - 24
     - 77,552
     - 80,063
     - 10,294
     - 12,300
     - 10.8%

Each word adds about 1,100 cells, nearly all of them in the merge unit, where the rank, position
and pack stages grow with the area, and a few hundred in the inserter. Every value in the range is
well over the planned 50,000 cells, so 16 comes nearest and the flow now builds with
``OPT_WORDS = 16`` (the default in ``flow/octans_encap/setup.tcl`` and the Makefile). At 16 words the
count is still 43% above the plan, and the area (9,240 um2 against the plan's estimate of 6,500 um2)
sets the die in the floorplan.

Cells by unit at 16 words, current RTL:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - flops
     - SLVT cells
   * - u_merge
     - 27,367
     - 3,658.6
     - 3,439
     - 2,893
   * - u_inserter
     - 25,894
     - 3,045.4
     - 3,369
     - 2,353
   * - u_egress
     - 10,286
     - 1,328.9
     - 2,268
     - 723
   * - u_ingress
     - 3,933
     - 629.8
     - 1,328
     - 290
   * - u_control
     - 3,515
     - 466.7
     - 779
     - 326
   * - u_store
     - 651
     - 105.1
     - 297
     - 6
   * - reset synchronizers, clock multiplexers, top
     - 43
     - 5.7
     - 12
     - 0

The ten macros come on top. Synthesis maps 11,486 flops to ``DFFHQNx1`` and infers 36 clock gates.
Each run took about four minutes of one core.
