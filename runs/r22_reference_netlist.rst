.. ======================================================================
.. r22_reference_netlist.rst
.. Release 1.0's netlist cut at the changed units' ports
.. ======================================================================

==================================================
r22: a reference netlist cut at the units' ports
==================================================

The equivalence of release 1.1 was to be judged against release 1.0's
synthesized netlist with the two changed units, the peak finder and the
track output, replaced by their own synthesis from the patched RTL and
joined at the units' ports. Such a reference keeps the unchanged Kalman
lane multipliers exactly as the ECO keeps them, and is built without the
ECO's change list. Before it was built, release 1.0's netlist was examined
for a cut at each unit's ports. It has none, so the reference stays the
full synthesis of the patched RTL.

1 Method
========

Release 1.0's netlist is one flat module in which only instance names
carry the unit path (``u_peak_finder.*``, 2,761 cells, and
``u_track_output.*``, 1,503 cells), and every net name is made up by the
synthesis. The port nets were therefore looked for by function:

1. The release's RTL was synthesized once more with the release's script,
   with the hierarchy kept at the written ports, only to give each port bit
   its function. This netlist was not used for anything else.
2. Both netlists were evaluated, with the cells' Liberty functions, from
   the same 1,024 random register and input states. All 12,960 register
   next states agreed, which shows that the pairing of the two is sound.
3. Every port bit of both units was compared with every net of release
   1.0's netlist, equal or inverted. Where no net matched, the port's RTL
   expression was evaluated on release 1.0's registers to confirm its
   value (for example ``!active && drop_add == 0 && drop_pending == 0``
   for ``finder_idle``).

The evaluation is a search, not a proof. A port with no matching net is a
firm finding, since a net that carries the port's function always has its
value, but a match was never proved equal.

2 Findings
==========

The units' port bits are found in release 1.0's netlist as the following
table gives.

==========================================  =============  =============
Port bits                                   Peak finder    Track output
==========================================  =============  =============
inputs on a net of their own                167            61
inputs that the unit's cells do not read    4              59
outputs on a register output of the unit    11             68
outputs computed by cells of a neighbour    10             6
outputs carried straight from an input      --             102
outputs driven by top-level cells           1              --
outputs on no net, in either polarity       1              1
==========================================  =============  =============

The synthesis optimizes across unit borders, and three kinds of crossing
break the cut:

- ``finder_idle`` and ``output_idle`` exist on no net. Both were merged
  into the idle logic of their readers. ``u_event_control._0445_`` (AND4)
  combines ``u_peak_finder.active`` with intake, Hough seeder and event
  control registers, and ``u_config_regs._05183_`` (NAND2) reads
  ``u_track_output.reading_q`` and ``inflight_q`` directly.
- Output logic moved into the neighbours. The seed queue's read
  multiplexer (``seed_angle``, ``seed_bin``) and ``banks_free`` are built
  from event control cells, and the file's read address multiplexer
  (``rd1_en``, ``rd1_addr``) from candidate file cells.
- Neighbours read the units' registers. 163 register outputs of the peak
  finder (144 of them the seed queue) are read by 63 cells outside it, and
  10 of the track output's by 10 cells outside it.

No port bit became a constant. Inverted input nets and the feed-through of
``rd1_data`` could be joined by a rule, but an output that exists on no
net cannot: joining it would take resynthesizing part of the event control
and of the configuration registers, and the reference would then no
longer be release 1.0's netlist joined at the units' ports.

3 Consequence
=============

As the release 1.1 plan, section 5, provides, the reference of the ECO's
equivalence stays the full synthesis of the patched RTL (``make
eco-synth``). The sign-off command's equivalence is run against it in
every sign-off of the ECO, and where its prover leaves registers
undecided the item stays open as a fault of the command, with the
project's own proof of the final netlist against the patched RTL (``make
eco-equivalence-final``) standing in. That proof runs in every sign-off of
the ECO. The figures of the sign-off's equivalence on the second layout
are given in its own record.

4 Not done
==========

No reference netlist, script or make target was built, and no proof of a
cut was run, since there is no cut to prove. A join at the units'
registers instead of their ports was considered and not built. It would
depart from the plan, and it would no longer hold for the track output,
whose read port and idle output change in release 1.1.
