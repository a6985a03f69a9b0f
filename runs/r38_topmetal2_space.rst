r38: TopMetal2 wide-line space in the power grid, every release signed
======================================================================

The kit's recommended rule TM2.bR asks for a space of at least 5.0 um beside
a TopMetal2 line wider than 5 um, where the two run side by side for more
than 50 um. Sign-off's DRC does not report it: the kit's deck takes the rule
as a separation between TopMetal2 and its own wide part, and KLayout's
separation check between a region and its opening by 2.5 um gives no pair for
two wires of the same layer (two 10 um lines 3 um apart over 1 mm give none,
while the space check of the region gives one).

``make topmetal2_space`` checks the rule on each current part's final GDS:
it takes every space under 5.0 um with a parallel run over 50 um on the
merged layer and keeps those with a side on a line wider than 5 um.
``make topmetal2_space_fails`` draws four pairs of lines and expects the
marker of the 10 um lines 3 um apart over 60 um alone, then a failure on a
missing top cell. ``make signoff`` runs both on release 2.1 and on
Rapla-FRM-J.

The grid
--------

.. list-table::
   :header-rows: 1

   * - Shape
     - Space
   * - Ring rails on TopMetal2, south and north, 10 um wide
     - 5.0 um apart
   * - Ring rails on TopMetal1, east and west
     - 3.0 um apart (TopMetal1 has no such rule)
   * - Pad supply strap to a wire of the other net beside it over more than 50 um on TopMetal2
     - 5.0 um
   * - Pad supply strap to any other wire of the other net
     - 2.5 um
   * - East VDD strap of release 2.1
     - 10 um wide, 5.0 um from the ring's 20 um VSS connection to the same pad

Only the grid's TopMetal2 shapes and the TopVia2 arrays under them depend
on these spaces; TopMetal1 keeps 3.0 um, so the grid on Metal1 to TopMetal1
is drawn as in run r31.

Sign-off holds the pinout, scan chains and spare list that this run wrote
from release 2.1's final database equal to the committed ones, which differ
from those of run r31 only in the run named in their first line.

Sign-off
--------

A clean clone of 1e17398, next to a copy of the locked limits, with an empty
build folder, an empty HOME and 6 threads, ran ``make signoff`` once, from
07:29 to 10:13 on 24 December (2 h 44 min), and ended with exit status 0.
Run r37, the same call at 1c5189e, whose code differs only in the run named
by the tester views, was cut off by a machine shutdown before its end, and
its build and logs were lost; none of its figures is used here.

It printed these verdicts:

.. list-table::
   :header-rows: 1

   * - Part
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - ``power_mw``
   * - Release 2.1 (``rapla_frm_2_1``)
     - SIGNOFF PASS, 32 passed
     - +0.695
     - +0.109
     - 114.13 (core 24.49)
   * - Rapla-FRM-J (``rapla_frm_j``)
     - SIGNOFF OPEN, 30 passed, frozen open (tool row)
     - +0.800
     - +0.113
     - 115.21 (core 25.57)
   * - Release 2.0 (``rapla_frm_2_0``)
     - SIGNOFF PASS, 32 passed
     - +0.640
     - +0.110
     - 114.31 (core 24.68)
   * - Release 1.3 (``rapla_frm_1_3``)
     - SIGNOFF PASS, 32 passed
     - +0.668
     - +0.086
     - 104.38
   * - Release 1.2 (``rapla_frm_1_2``)
     - SIGNOFF PASS, 32 passed
     - +0.668
     - +0.098
     - 104.37
   * - Release 1.1 (``rapla_frm``)
     - SIGNOFF PASS, 32 passed
     - +0.668
     - +0.098
     - 104.37

Every part's record check passed against ``runs/signoff.csv``. Release 2.1's
figures are those of r31 and Rapla-FRM-J's those of r32, with static IR drop
1.593 and 1.718 mV. Sign-off's DRC counted 0 markers on every part. The
databases of releases 1.0 to 2.0 came out equal to the checksums of their
release builds, and every script after sign-off passed with its failing case.
Release 2.1's ``make topmetal2_space`` printed::

    TopMetal2: 279 merged shapes in rapla_frm
    TopMetal2: 0 spaces under 5.0 um over runs of more than 50.0 um, 0 beside a line wider than 5.0 um
    PASS no TM2.bR marker in rapla_frm

and Rapla-FRM-J's the same with 285 shapes. ``make topmetal2_space_fails``
passed on both: the drawn pairs gave the one expected marker and the missing
top cell a failure.

CI (``.ci/run``) on another clean clone of 1e17398, with an empty HOME, ran
at a lower priority beside this run from 07:29 and passed in 27 min 38 s.

.. image:: r38_layout.png
   :width: 300

Earlier releases
----------------

Releases 1.1 to 2.0 are built at 7fb10ec and keep the grid of that commit,
whose ring rails on TopMetal2 are 3.0 um apart and whose east VDD strap is
2.5 um from the ring's VSS connection. ``make topmetal2_space`` with
``TOPMETAL2_GDS`` set to each one's final GDS from this run's build (the
files that its sign-off read) gave the same three markers for releases 2.0,
1.3, 1.2 and 1.1, and failed on each::

    TopMetal2: 3 spaces under 5.0 um over runs of more than 50.0 um, 3 beside a line wider than 5.0 um
    TM2.bR at (2229.38, 1081.25): space 2.50 um over a run of 61.24 um
    TM2.bR at (1279.92, 362.28): space 3.00 um over a run of 1831.68 um
    TM2.bR at (1279.92, 2196.78): space 3.00 um over a run of 1831.68 um
    FAIL 3 TM2.bR markers in rapla_frm

At (1279.92, 362.28) and (1279.92, 2196.78) the ring's TopMetal2 rails,
10 um wide, are 3.0 um apart; at (2229.38, 1081.25) the east VDD strap is
2.5 um from the ring's 20 um VSS connection to the same pad.

They are listed among the README's known issues, under the names
``rapla_frm_2_0:drc:rule/TM2.bR``, ``rapla_frm_1_3:drc:rule/TM2.bR``,
``rapla_frm_1_2:drc:rule/TM2.bR`` and ``rapla_frm:drc:rule/TM2.bR``, and
``make signoff`` does not run the check on them. Release 1.0 was not checked.

What was not run
----------------

The release bars (``--release``) were not asked for, and the hand-off views
were not built. The kit's other recommended rules (Pad.fR, MIM.gR and the
npn rules) were not run by the project's check. The frozen check of
Rapla-FRM-J stays open as its tool row.
