r16: the kit's extra rules on the GDS of release 1.1
===================================================

Until now the sign-off configuration turned the kit's extra DRC rules off, and
the maximal rule set, run whole in KLayout's deep mode, never reached its first
rule (run r14). Sign-off runs the extra rules itself in any run that is not
under the release bars, cut into parts that each run flat on one core. With
the ``decks.extra_rules = false`` line taken out of ``signoff/rapla_frm.toml``,
its drc check alone ran on the GDS of release 1.1, in the build of run r15
(the clean clone of bb44606)::

    signoff run signoff/rapla_frm.toml --only drc --out .../drc11 -j 12

It started at 01:11 and took 78 min 19 s (221 min of CPU). The GDS was first
held to the database, then the main decks, the density deck and the six parts
of the extra rules ran, at most five at a time. The first part of the extra
rules ended last, at 02:30.

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
     - Counted by sign-off
   * - main front end (front), wells
     - 0
     - 0
   * - main back end (back)
     - 1,181: Pad.fR 1,178 (Metal2 682, TopMetal2 116, Metal3 to TopMetal1 95
       each), M2.f 3
     - 0
   * - density
     - 0
     - 0
   * - extra rules, parts 0 to 5
     - 0
     - 0

The report's verdict::

    PASS  drc          3 of 3 items passed, 4693 s
            note: not counted: 1178 markers inside black boxes, where a bond pad
            meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    deck: ran 863 KLayout rules, density; markers in .../drc11/drc

So sign-off counts no marker of the extra rules on release 1.1, and none has
to be removed for release 1.2.

The three M2.f markers
----------------------

Sign-off does not count the three M2.f markers either, since both of their
edges lie inside the kit's pad cells, which it takes as right. They are real
faults between two abutting pads all the same, and a rule deck that looks
inside the pad cells reports them. Each lies where an IOVDD pad meets its
IOVSS pad, one on the south, east and north edges::

    M2.f  (1359.58,183.952;1359.58,203.428)/(1360,184.38;1360,203)    south
    M2.f  (1359.58,2356.572;1359.58,2376.048)/(1360,2357;1360,2375.62) north
    M2.f  (2356.572,1439.58;2376.048,1439.58)/(2375.62,1440;2357,1440) east

Rule M2.f asks for 0.6 um between Metal2 lines where one is wider than 10 um
and they run side by side for more than 10 um. ``sg13g2_IOPadIOVss`` has a
wide Metal2 plate that touches its side over 18.6 um (44.38 to 63 um from its
outer edge). ``sg13g2_IOPadIOVdd`` has a Metal2 line 0.42 um inside one side,
and since run r11 mirrors the IOVDD pads to clear the Cnt.b markers, that side
now faces the IOVSS pad. Only the contact table was run on the ring in r11,
so this went unseen.

The kit's deck, without density, was run on 400 um clips of the pad ring
around each IOVSS pad, with the pads as drawn and with changed orientations:

.. list-table::
   :header-rows: 1

   * - Change
     - South (IOVSS beside an input pad)
     - North and east (IOVSS beside an Out30mA pad)
   * - none
     - M2.f 1
     - M2.f 1
   * - IOVSS mirrored in its slot
     - none
     - M2.f 1, against the Out30mA pad's Metal2 line 0.3 um inside its side
   * - IOVSS and the Out30mA pad beside it mirrored
     - (no Out30mA pad there)
     - none

Every other marker in the clips was the same in all cases (Pad.fR, which
moves with the pad, and faults of the clip's own cut edges). Release 1.2
therefore mirrors the three IOVSS pads and the two Out30mA pads beside them
(``pkt_data[3]`` on the east edge, ``pkt_data[21]`` on the north), and routes
the two nets of the moved signal pins again. The frozen check lists the two
Out30mA pads in its ``except`` with that reason. The supply pads are not in
the netlist, so the check does not see them. Release 1.2's own record run
judges the result with the extra rules in.

What was not run
----------------

The maximal rule set was not run whole again. The clip runs of the kit's
runner reached its maximal set too, and were stopped after some minutes,
since sign-off's parts cover those rules on the whole GDS.
