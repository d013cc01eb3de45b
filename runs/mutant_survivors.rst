Mutant survivors of sign-off
============================

The mutants check of the last whole sign-off runs left one survivor on
each level: the engine's mutant 16 of its 30 drawn over all modules (29
caught), and the quad's mutant 90 of its 20 in control logic (19
caught). Both are unobservable at the engine's ports, so neither has a
bench test. Each has a proof under ``formal/`` that applies the mutation
to a scratch copy of the RTL at run time, and ``make -f Makefile -f
mk/formal.mk check-mutants`` runs both.

Engine mutant 16
----------------

The sign-off entry reads::

  16,all,survived,,rtl/mte_regfile_128x64.sv:12: u_desc_ring.u_ring_high.write_data[25] inverted at pin wdata_in of u_desc_ring.u_ring_low.u_macro

The net carries the name of the high register file's write data, which
after flattening is the same net as the descriptor write data of both
files. The inversion sits on the pin of the low file alone, so bit 25 of
every descriptor's low word is stored inverted. Bit 25 lies between the
target node (22:16) and the source address (41:32), and the plan
(Formats, Descriptor) says that other bits are ignored. The send unit
copies only the fields into its queue, and the core port cannot read the
ring back (interface manual, Core address map). The sign-off proof cuts
macros out, so the inverted macro pin is an output of the cut design and
the proof cannot settle it. A data bit written at every descriptor write
is also not one of the cases that sign-off sets aside.

``formal/mutant_16/mutant.patch`` inverts the bit on a net of its own
(``flipped_bit``) in the low file's write data. ``cone.tcl`` reads the
mutated engine with the register file model, maps the memories to single
bit flops and the logic to gates, splits every net into bits and traces
the forward cone of the inverted bit through every cell, with the other
macros and the clock gates as black boxes that pass any input to every
output. The cone holds 907 nets and no port: the bit's column in all 128
entries of the low file, the file's read register and
``desc_rdata[25]``, which ends at the send unit's input. With no port in
the cone, every output is the same function of the inputs in the
original and the mutated engine, from any start.

Miters of the two versions were tried first and were too slow for a
check. A pair of register files alone, with the inverted bit, took
10 min 24 s in k-induction with yices, 4 min 9 s with z3 and 223 s in
abc pdr. A miter of the two whole engines did not finish signal
correspondence in abc within 15 minutes, and ``equiv_induct`` on the two
flattened engines did not finish within 20 minutes.

Quad mutant 90
--------------

The sign-off entry reads::

  90,control,survived,,"rtl/mte_responder.sv:278: 'owed_kept == 4'(entry)' stuck at 1 in 'ack_push && owed_kept == 4'(entry)', in the logic of u_engine2.u_responder.owed_age_next"

The mutated netlist of the sign-off run shows the compare for entry 7
forced, and the forced condition selects the node, tag and age of that
entry, so every push of an acknowledgement also writes entry 7. Entry 7
is owed only while the count is eight. Below that it is free, the offer
and the ageing read only entries below the count, and the shift moves
its copy only into free places. The two versions differ only if an
acknowledgement is pushed while all eight are owed and none is being
removed, where the original loses the push and the mutant overwrites the
eighth entry. The plan (Transactions, Acknowledgements and credit
returns) rules this out, since a WRITE whose last flit would owe a ninth
waits in the receive buffer, and the receive unit pops a last flit only
while the kept entries, the push of this cycle and a held last flit
leave an entry for it. At the responder's own ports the push is free,
and the sign-off proof left the mutant undecided within its minute. The
draw placed it in ``u_engine2``, and the four copies and the engine
alone have the same RTL.

``formal/mutant_90/proof.sby`` has two tasks, both k-induction with
yices at depth 4, which is two clock cycles because the clock gates need
``multiclock on`` with the latch model of ``tests/icg_model.sv``. Every
flop starts from zero, as in the sign-off proofs.

- ``responder``: ``miter.sv`` holds the original and the mutated
  responder on the same inputs, assumes no push while eight are kept
  (``owed_kept``) and asserts every output equal in every cycle. The
  invariant that makes it inductive is also asserted: every other
  register equal, at most eight owed, at most one removal pending and
  below the count, ``owed_aged`` only with an entry owed, and the
  entries below the count equal.
- ``environment``: ``environment.sv`` holds the original ``mte_engine``
  with its memory macros cut to free outputs and asserts that at most
  eight are owed and that the kept entries, a push and a held last write
  flit never add up to more than eight, which gives the assumption of the
  first task.

In the engine the receive unit keeps the assumption, so the mutated
responder answers exactly as the original, and the mutated engine and
quad follow. Run without the assumption (the ``assume`` line removed from
a scratch copy of ``miter.sv``), the responder task ended UNKNOWN at
depth 4, since a count of nine or more is then reachable.

Results
-------

``make check-mutants check-mutants-case`` on the files of commit
``8ec884a``, 80 s in all, and again in its CI run (``make test``, which
passed), with the same verdicts::

  CHECK mutant-16 PASS no port in the cone of the inverted bit, 907 nets: 128 register file bits and
    desc_rdata[25], u_desc_ring.desc_rdata[25], u_desc_ring.flipped_bit, u_desc_ring.u_ring_low.read_data[25],
    u_desc_ring.u_ring_low.u_macro.rdata_out[25], u_desc_ring.u_ring_low.u_macro.wdata_in[25],
    u_desc_ring.u_ring_low.write_data[25], u_send.desc_rdata[25]; rtl/mte_desc_ring.sv mutated, 10 s
  CHECK mutant-90 PASS responder proved, environment proved by k-induction; rtl/mte_responder.sv mutated, 20 s
  CHECK mutant-16-case FAIL disproved: the inverted bit reaches 12 ports, first cfg_rsp_error;
    rtl/mte_desc_ring.sv mutated, 46 s
  CHECK mutant-90-case FAIL disproved: task responder has a counterexample
    (build/checks/formal/cases/mutant_90/responder/engine_0/trace.vcd); rtl/mte_responder.sv mutated, 3 s

.. list-table::
   :header-rows: 1

   * - target
     - input
     - verdict
     - time
   * - ``check-mutant-16``
     - mutant 16 as drawn
     - cone of 907 nets, no port
     - 10 s
   * - ``check-mutant-90``
     - mutant 90 as drawn
     - responder and environment both proved
     - 20 s
   * - ``check-mutant-16-case``
     - ``tests/cases/mutant_16_observable.patch``, bit 0 (transaction ID)
       inverted at the same pin
     - 12 ports in the cone, fails as required
     - 46 s
   * - ``check-mutant-90-case``
     - ``tests/cases/mutant_90_observable.patch``, the same compare forced
       for entry 0
     - counterexample at step 3, fails as required
     - 3 s

For the second case a bounded run with the port comparison alone also
failed at step 3, so the change it makes is seen at the ports.

A check fails when its patch does not apply, when a tool ends without a
verdict, on UNKNOWN or a time-out (300 s a tool run, 900 s a check), and
the case targets pass only on a counterexample or a port in the cone.

Not checked
-----------

The proofs start from all flops at zero, as those of sign-off do, and
the cone argument for mutant 16 does not depend on the start. The
environment task treats the memory macros' outputs as free, which covers
any contents. Both proofs are of RTL patches that make the change which
the sign-off entries name in the netlists; that each patch is the same
change as its netlist mutation was read from the entries, and for
mutant 90 from its mutated netlist, not proved. Sign-off still counts both mutants as
survivors (engine 29 of 30 and 20 of 20, quad 30 of 30 and 19 of 20, against bars of 26 and 14), and no
sign-off run was repeated, since no bench test was added.
