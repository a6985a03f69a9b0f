r14: the kit's antenna deck and its maximal rule set on the released GDS
========================================================================

Sign-off's antenna check reads the pins' antenna areas from the LEF views. The
LEF of the bond pad, of the 30 mA output pad and of the tri-state pad gives no
gate area, so the check leaves out the inputs of these cells, and the ECO of
r13 said so again: 123 input pins on signal nets, such as ``c2p`` of
``sg13g2_IOPadOut30mA``, have neither gate nor diffusion area in the LEF and
do not count as gates (the router's line is in ``tools/README.rst``).

The kit's own decks read the GDS, in which the gates inside the pad cells are
drawn. Both were run on two GDS files, each in the background on cores that
the other runs left free: the GDS of run r11 (release 1.0), and that of the
ECO build of release 1.1, whose final DEF and netlist are byte for byte those
of r13.

Antenna deck
------------

The kit's antenna deck passes a net that holds a diode anywhere, even one
that only a higher metal joins to the gates. It ran in the stricter reading
that sign-off's notes on closing give for this kit: a copy of the deck in
which the per-net diode flag is held at 0, and in which a net's ratios are
dropped only where the net holds more than 0.16 um2 of diode. With the ratio
limit of 200 and every rule of its table (Ant.a to Ant.i)::

    klayout -b -r strict.drc -rd input=GDS -rd topcell=rapla_frm -rd report=antenna.lyrdb

.. list-table::
   :header-rows: 1

   * - GDS
     - Markers
     - Time
   * - r11, release 1.0
     - 0
     - 39 min 48 s
   * - r13, release 1.1
     - 0
     - 45 min 54 s

The report holds every category of the table with no item in any. Nothing was
found, so nothing was repaired. The README's antenna row now names both
checks.

Maximal rule set
----------------

The kit's maximal rule set (``sg13g2_maximal.drc``) holds the extra rules that
sign-off leaves out for a design of this size. It ran in KLayout's deep mode
straight from the deck, without the runner, so that it did not wait for the
tables before it::

    klayout -b -r sg13g2_maximal.drc -rd input=GDS -rd topcell=rapla_frm \
        -rd report=maximal.lyrdb -rd threads=4 -rd run_mode=deep

The deck derives 578 layers in its first 2,023 lines before the first of its
272 rules writes a result, and it logs nothing in that part. It used one core most
of the time whatever thread count it was given.

.. list-table::
   :header-rows: 1

   * - GDS
     - Started
     - Threads
     - State when this record was written
   * - r11, release 1.0
     - 19:28
     - 4
     - still running after 5 h 0 min (5 h 33 min of processor time), with no
       rule written yet
   * - r13, release 1.1
     - 20:51
     - 2
     - still running after 3 h 38 min (3 h 49 min of processor time), with
       no rule written yet

Neither run reached the first of its rules, so no extra rule has been judged
on any GDS of this chip, and the item stays open in the README. A run to the
end needs a session of its own, started first.
