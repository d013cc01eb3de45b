Engine placement at 889 ps
==========================

The engine was taken through synthesis, floorplan, taps, power grid,
scan, global placement and repair at SS and FF (``make
mte_engine-repair``, 4 threads), three times on successive RTL fixes.
Timing is at SS with 5% OCV, 25 ps setup uncertainty and ideal clocks,
with placement parasitics. Each run's worst path was read and fixed in
the RTL before the next.

First run, commit ``c2ba65d``
-----------------------------

Placement ended at -242.7 ps. The worst path ran from the register bus
address in ``mte_cfg`` through the rings' read multiplexers and the
merged read data into the core port's response register::

  Startpoint: reg_addr[3]$_DFF_P_
  Endpoint: core_rsp_rdata[28]$_SDFFCE_PP0P_
  ...
                               1069.82   data arrival time
                                -242.71   slack (VIOLATED)

The read data of the register bus was combinational from the slaves to
the core port. Commit ``c1ea1ea`` registers it in ``mte_cfg``, so a core
register read returns two cycles after its grant and a configuration
request four cycles after it is taken.

Second run, commit ``c1ea1ea``
------------------------------

Placement ended at -281.8 ps, now from the core port's issue register
into the rings' owed-credit logic::

  Startpoint: u_core_if.issue[0]$_DFFE_PN0P_
  Endpoint: u_rings.pending_nonzero$_DFF_PN0_

The path went through the crossbar: an aged core request could take a
bank pair from the inbound stream, so the inbound grant depended on the
core port's issue logic, and the receive unit's commit to the rings
waited on it. Commit ``3e88c73`` lets the inbound stream always win its
pair. An aged core request now goes ahead of the outbound streams only.

Third run, commit ``3e88c73``
-----------------------------

Placement ended at -114.8 ps, on a ring head write's refusal check into
the enable of that ring's clock gate, and repair closed it.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
     - third run, placed
     - third run, repaired
   * - setup WNS at SS (ps)
     - -242.7
     - -281.8
     - -114.8
     - +0.2
   * - setup TNS at SS (ps)
     - -155,808
     - -92,941
     - -60,408
     - 0
   * - hold WNS at SS / FF (ps)
     - -10.2 / -11.4
     - -10.3 / -12.0
     - -9.3 / -9.4
     - +27.9 / +10.0
   * - standard cells
     - 41,750
     - 41,112
     - 40,782
     - 41,065
   * - SLVT share
     - 0%
     - 0%
     - 0%
     - 0.7%

The repaired engine is 160.70 x 139.27 um with 6,251 um2 of standard
cells beside 6,530 um2 of SRAM, 52.5% utilization at the floorplan and
58.4% after scan and repair. Its eleven chains are 697 to 698 flops long.
The picture is ``mte_engine_place.png``: the bank pairs along the north
and south edges with their lane channels, the descriptor ring and
completion queue at the west end, and the logic towards the spine edge
on the east.

The RTL fixes of commit ``c12f496`` (RDATA completion against the timer,
clock gates open in reset) added about 30 flops. On that RTL the engine
repaired to +0.2 ps WNS, 0 TNS and +25.2 / +10.1 ps of hold at SS / FF,
with 41,633 cells, 6,273 um2 and 1.3% SLVT. Its eleven chains hold 700 to
701 flops, which the floorplan check's bound of about 700 flops allows.

Not run here: clock tree, routing, extraction and sign-off timing. The
macros' timing rests on their single typical Liberty view, derated by
10%, so the macro paths are estimates.
