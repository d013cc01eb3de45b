Quad fifth pass: engine-input hold from flat timing, repeaters at the repair stage, fixed outline
=================================================================================================

The quad was rebuilt from its repair stage to GDS on the engine's fifth
pass, with the flow of commit ``939dad4`` (8 threads). The engine was not
changed: its databases, netlist and views rebuilt from an empty folder are
byte for byte those of its fifth pass. The closing run (runs, Closing run)
built both levels again from an empty folder with the same flow.

Outline
-------

The floorplan scripts computed the die and core from the netlist's cell
area on every run. They now place the outline fixed at RTL freeze
(engine die 160.704 x 139.272, quad die 376.704 x 284.04) and only print
the size that the derivation would give. The floorplan databases of both
levels came out byte for byte as before (engine core 159.84 x 138.24 both
ways; the quad's derived spine would be 17.1 um, the fixed one is 43.2
um, set by the 268 mesh pins).

Hold at the engines' inputs
---------------------------

The fourth pass held every engine input to 60 ps of hold slack on the
engine's Liberty view, which puts 709 delay cells in front of engine
inputs, and still missed flat hold at FF by 6.6 ps on ``core_req_valid``
and ``core_rsp_ready``, where a guard of 80 ps of setup slack kept delay
out. The view has no on-chip variation and lumps each input's load, so
the difference between the view and flat timing is a property of each
pin.

Before each ECO round the quad's database is now written as a netlist and
timed flat with the routed engine in every copy and both levels'
parasitics, as the flat check does (``flow/flat_inputs.tcl``). Every
engine input within 30 ps of flat hold slack is listed with its flat hold
at SS and FF and its flat setup at SS. The ECO round gives each input
under 5 ps a target on the view, its flat slack plus the difference
between the view and flat timing at each corner, and puts HB cells in
front of it (HB1, sized up to HB4 before another is added) until the
target is met, while its flat setup slack, less what the view loses,
keeps the 10 ps setup margin.

.. list-table::
   :header-rows: 1

   * - input
     - flat hold FF at route (ps)
     - round 1, estimated
     - flat hold FF after round 1
     - round 2, estimated
     - flat setup SS after round 1
   * - ``u_engine0/core_req_valid``
     - -26.4
     - +7.6 (1 step)
     - -16.1
     - +5.9 (3 steps)
     - 182.4
   * - ``u_engine1/core_req_valid``
     - -30.3
     - +10.0 (2)
     - -14.2
     - +10.4 (3)
     - 168.8
   * - ``u_engine2/core_req_valid``
     - -21.3
     - +12.7 (1)
     - -10.9
     - +11.2 (3)
     - 177.4
   * - ``u_engine3/core_req_valid``
     - -27.1
     - +7.0 (1)
     - -17.3
     - +15.6 (4)
     - 183.0
   * - ``u_engine0/core_rsp_ready``
     - -13.6
     - +12.8 (2)
     - +4.0
     - +13.3 (1)
     - 56.2
   * - ``u_engine1/core_rsp_ready``
     - -17.5
     - +8.9 (2)
     - +0.2
     - +9.5 (1)
     - 59.6
   * - ``u_engine2/core_rsp_ready``
     - -8.5
     - +9.9 (1)
     - +1.9
     - +9.8 (1)
     - 68.8
   * - ``u_engine3/core_rsp_ready``
     - -14.3
     - +12.1 (2)
     - +2.8
     - +12.0 (1)
     - 56.9

The rounds put 8 and 2 delay cells in front of engine inputs, 10 in all
in place of 709. The estimates of both rounds were too high. A cell
inserted at an engine pin drives the pin's lumped load of the view
(12.48 fF at ``core_req_valid``), so the view times it much slower than
flat timing does with the engine's real input wire and buffer; the first
round's single HB1 at ``u_engine0/core_req_valid`` was estimated at 34 ps
of hold and gave 10.3 ps. The second round measured again from the routed
database and closed the gap, and the flat check of the final database
reads the worst of these inputs at +3.3 ps (``u_engine0/u_core_if.tail[1]``
at FF), short of the 5 ps target but met. A step that inserts in front
of the delay cell already at the pin, whose load then stays what the view
states, would make the estimate follow flat timing. That was not tried.

Signal slew
-----------

The fourth pass's worst signal slews at SS, after extraction:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - routed length by layer (um)
     - slew (ps)
   * - ``cfg_req_wdata[27]`` into ``u_engine0``, ``u_engine1``, ``u_engine3``
     - BUFx3 from global placement
     - 3
     - M7 189.6, M6 38.5, M4 28.2
     - 294.4
   * - scan enable in the spine's mesh input (``place10844``)
     - BUFx10
     - 88
     - M3 63.6, M2 28.3, M4 12.1
     - 292.3
   * - ``cfg_req_wdata[9]`` into three copies
     - BUFx3
     - 3
     - M7 166.7, M6 47.7
     - 283.2
   * - ``cfg_req_addr[3]`` into all four copies
     - BUFx3
     - 4
     - M7 151.2, M4 86.0
     - 280.7
   * - ``output1004/A``, a port buffer at the south edge
     - BUFx8
     - 1
     - M5 137.5, M7 15.8, M6 12.5
     - 279.7
   * - scan enable to 57 inverters in the spine
     - BUFx5
     - 57
     - M3 78.2, M2 28.9
     - 274.6

The configuration nets leave the register port at the spine's south end
and run up the spine column and across the engines on M7 to the north
engines' configuration pins, which lie in the northern part of the
engine's east edge, about 190 um. The timing-driven placer's repair
drives them with BUFx3 cells, since their setup slack is large, and
repair at placement holds them only to the kit's 320 ps. The scan enable's
nets were built by the placer's repair after it removed the scan stitch's
buffer tree, with up to 88 loads on M2 and M3. None of these nets has a
repeater that placement planned.

The repair stage now holds every net whose setup slack keeps 50 ps to
150 ps, the kit's last table index but one (``flow/repair.tcl``, repeaters
on nets with room). The other nets are kept out with ``dont_touch`` and
stay at the kit's bound, because a tight bound on the spine's select nets
had strung them with buffers and cost setup (runs, Quad third pass). Two
settings were judged at global route from the fourth pass's placement:

.. list-table::
   :header-rows: 1

   * - repair stage
     - nets buffered
     - worst slew at global route (ps)
     - pins over 150 ps
     - setup at global route (ps)
   * - fourth pass
     -
     - 517.0 (``u_engine0/scan_in[10]``)
     - 17,344
     - +0.5
   * - room 100 ps
     - 1,020 (1,651 buffers)
     - 288.5
     - 5,041
     - +0.1
   * - room 50 ps (taken)
     - 1,069 (1,725 buffers)
     - 276.4
     - 4,860
     - +1.3

The ECO rounds now hold slews to 250 ps, in place of 300 ps. The first
round found 4 nets over it and put 5 buffers on them. After extraction
the worst slew at SS is 244.9 ps (was 294.4 ps), on spine select nets of
up to 48 loads that the repair stage kept at the kit's bound for lack of
setup room, and on scan multiplexer selects that hold repair drives with
HB4 cells. 237 pins are over 200 ps, against 683 in the fourth pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass
     - fifth pass
   * - flow, final: setup SS / hold SS / hold FF (ps)
     - +14.0 / +29.0 / +14.5
     - +10.7 / +33.8 / +11.4
   * - flat ``func``: setup SS / hold SS / hold FF (ps)
     - +2.5 / +23.7 / -6.6
     - +2.5 / +23.7 / +3.3
   * - flat ``shift``: hold SS / hold FF (ps)
     - +31.2 / +1.8
     - +31.2 / +5.6
   * - delay cells in front of engine inputs
     - 709
     - 10
   * - worst signal slew at SS, flow extraction (ps)
     - 294.4
     - 244.9
   * - standard cells (flow report)
     - 33,647
     - 34,549
   * - router violations
     - 0
     - 0

The sign-off figures of this layout are those of the closing run (runs,
Closing run), which rebuilt it from an empty folder.
