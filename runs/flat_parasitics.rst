Flat checks without the engines' parasitics
===========================================

The flat clock and timing checks (``make check-clock``, ``make
check-flat``) read the quad's netlist and the engine's netlist for every
copy in OpenSTA, then the quad's SPEF and the engine's SPEF once per copy
with ``read_spef -path``. Their first figures, on the routed quad of
commit ``4b4dac9`` before its ECO with the engine of ``acfa11e``, were a
skew of 161.7 ps and hold misses of -43.9 ps at SS on scan inputs of the
mesh input buffer, which the quad's own analysis did not show.

Cause
-----

The same spine register had a clock arrival of 485.4 ps in the quad's
flow and 368.4 ps in the flat run, and the flat run showed only pin
capacitance on the trunk (2.34 fF against 7.57 fF). The parasitic
annotation report of the flat run::

  Found 188593 unannotated drivers.
  Found 507 partially unannotated drivers.

A run that read only the quad's SPEF left 200,327 drivers without
parasitics, and one that then read an engine's SPEF left 188,593: the
engine's read replaced the quad's, since OpenSTA keeps one set of
parasitics per corner. With four copies only the last engine was
annotated. The constraints were also read ahead of the parasitics, so
the port budgets, which follow the mean clock arrival, came from wires
of no length.

Fix
---

``scripts/merge_spef.py`` joins the quad's SPEF and a renamed copy of the
engine's SPEF for each instance into one file a corner, which the flat
scripts read before the constraints. They now fail when more than 2% of
the drivers have no parasitics; tie cells and unloaded outputs leave
about 1.2% of them without. ``tests/cases/flat_unannotated`` holds SPEF
files that reach one net of each level, and ``make check-cases`` sees the
check fail on them (1,209 drivers without parasitics, over 6).

Figures
-------

.. list-table::
   :header-rows: 1

   * - run of the same layouts
     - unannotated drivers
     - clk insertion (ps)
     - clk skew (ps)
     - func setup SS (ps)
     - func hold SS / FF (ps)
     - shift hold SS / FF (ps)
   * - one SPEF read after another
     - 188,593
     - 453.0
     - 161.7
     - +2.0
     - -43.9 / -35.7
     - -44.2 / -31.4
   * - joined SPEF
     - 2,803
     - 533.0
     - 108.6
     - -61.8
     - +4.1 / -12.6
     - +4.1 / -3.0

With the parasitics in place, the flat setup equals the quad's own
(-61.8 ps), and the worst flat hold is an input of the quad into an
engine: ``core0_rsp_ready`` to ``u_engine0/core_req_ready`` at FF, with the
engine's register 52 ps after the mean arrival that the port budget is
set from. The quad's own analysis gave that input +1.2 ps, since its mean
arrival counts the spine's registers alone.

The earlier flat figures in ``signoff/pending`` came from the first row
and were replaced by the next layout's.
