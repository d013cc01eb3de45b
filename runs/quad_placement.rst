Quad placement at 889 ps
========================

The quad was taken through synthesis, floorplan, taps, power grid, scan,
global placement and repair at SS and FF (``make mte_quad-repair``, 4
threads) on the RTL of commit ``c78d74f``, with the four engines placed
N, FN, FS and S from one abstract of the placed engine (160.70 x 139.27
um before the engine's eleventh chain; the abstract of a placed engine
carries no clock tree, so the engines' timing in this run is an
estimate).

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - repaired
   * - setup WNS at SS (ps)
     - -17.6
     - +0.6
   * - setup TNS at SS (ps)
     - -482.6
     - 0
   * - hold WNS at SS / FF (ps)
     - +14.1 / +2.7
     - +26.8 / +10.0
   * - standard cells
     - 27,716
     - 27,567
   * - standard cell area (um2)
     - 5,188
     - 5,185
   * - SLVT share
     - 0%
     - 2 cells

The die is 372.38 x 284.04 um. The spine's column holds 27,567 cells
between the engine pairs, the north and south engines are 4.344 um apart
(a plain channel under the 10 um limit), and 6 um strips along the west
and east edges hold the core-port pins and their buffers. All 505 signal
pins of each engine copy, the flipped ones included, land on the quad's
M4 tracks. The picture is ``mte_quad_place.png``.

The spine's allocation path was the tight one in the spine's own trial
(about 0 ps of margin with LVT cells before placement). After repair it
meets with 2 SLVT cells. The channel between the north and south engines
holds 773 cells of the quad's logic, 202 of them scan flops, where the
floorplan manual plans only buffers. The own figures check counts them
and does not fail on them.

Second run, commit ``c12f496``
------------------------------

The quad was run again on the current RTL (57 scan bits, the engine with
eleven chains, the register read stage and the crossbar change), with
views of the repaired engine of the same commit.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - repaired
   * - setup WNS at SS (ps)
     - +8.0
     - +8.0
   * - setup TNS at SS (ps)
     - 0
     - 0
   * - hold WNS at SS / FF (ps)
     - +17.4 / +3.3
     - +28.7 / +10.1
   * - standard cells
     - 27,727
     - 27,786
   * - SLVT share
     - 0%
     - 0%

The die is 376.70 x 284.04 um with a spine column of 43.20 um. The quad's
twelve ``clk`` chains hold 690 to 691 flops and its ``reg_clk`` chain 89.
The floorplan check passes.

Not run here: the quad on the routed engine's views, its clock tree and
routing, and flat timing across both levels.
