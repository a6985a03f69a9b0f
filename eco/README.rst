ECOs
====

Each functional change made after a release up to release 2.0 is kept here as
a patch of the RTL and testbench, and the layout of the release it starts from
is rebuilt by taking the patches back out (``flow/eco.mk``). Release 1.2
changes no RTL. Its spare cells are a stage on release 1.1's rebuilt database.
Release 1.3 wires some of those spares in the metal layers alone
(``flow/metal_eco.mk``). Release 2.0 is a new mask set laid out again from
its RTL, and its frozen check starts from release 1.3's rebuilt database. Each
start database is held to the checksums below.

These builds run at commit 7fb10ec. ``make signoff`` unpacks that commit into
its build folder, builds releases 1.1 to 2.0 there with that commit's make
and signs them from this checkout (``flow/earlier_releases.mk``). Releases
2.1 and 3.0 are laid out from ``rtl/`` and need none of them, so the Makefile
does not include ``flow/eco.mk`` or ``flow/metal_eco.mk``, and CI runs none of
them. Release 2.0's database is also the start of the frozen checks of both
current parts.

``packet_bus_bist.patch``
   Release 1.1. The packet bus closes from the start of BIST until the next
   ``rst_n``, and ``SYS_STATUS`` bit 3 shows the close. It is the RTL change
   between the commit of release 1.0 (589a3aa) and release 1.1, written with
   ``git diff 589a3aa <commit> -- rtl``.

``bist_line_run.patch``
   Release 1.3. The system BIST engine waits in HOLD for a line run that
   started after its own start. It is the RTL and testbench change between the
   commit of release 1.2 (22249bf) and release 1.3, written with
   ``git diff 22249bf <commit> -- rtl tb``. The builds of releases 1.0, 1.1 and
   1.2 take it back out of copies of ``rtl/`` and ``tb/``.

``power_2_0.patch``
   Release 2.0. The packet bus pads take the 16 mA driver, and the registers
   that hold through steady traffic are clock gated. It is the RTL change
   between the commit of release 1.3 (1aaf81c) and release 2.0, written with
   ``git diff 1aaf81c <commit> -- rtl``. The testbench does not change. The
   builds of releases 1.0 to 1.3 take it back out of copies of ``rtl/``.

``rapla_frm_j.patch``
   Rapla-FRM-J. The derivative's change to the shared units, its own top and
   memory wrappers, and the testbench and model that serve both parts. It is
   the change of ``rtl/``, ``tb/`` and ``model/`` since the commit of release
   2.0 (843578d), written by ``make derivative_patch`` (``git diff 843578d --
   rtl tb model``). Release 2.0 is laid out from ``rtl/`` itself, with its
   default parameters, and the copy of release 2.0's sources with this patch
   taken out must match ``release_2.0_rtl.sha256``. The builds of releases 1.0
   to 1.3 take it out first.

``release_1.0_rtl.sha256``
   Checksums of release 1.0's RTL, which the copy with the patches taken out
   must match. Written by ``sha256sum rtl/*.sv`` in a checkout of 589a3aa.

``release_1.0_layout.sha256``
   Checksums of release 1.0's final DEF and netlist, from the build of 589a3aa
   in run r11. ``make base_check`` holds the rebuilt database to them, because
   the GDS carries its write time. Written by ``sha256sum 6_final.def
   6_final.v`` in that build's ``orfs/results/ihp-sg13g2/rapla_frm/final``.

``release_1.1_layout.sha256``
   Checksums of release 1.1's final DEF and netlist, from the build of bb44606
   in run r15. ``make release_1_1_check`` holds the rebuilt database to them
   before the spare cells are added. Written by ``sha256sum 6_final.def
   6_final.v`` in that build's ``orfs/results/ihp-sg13g2/rapla_frm/eco``.

``release_1.2_rtl.sha256``
   Checksums of the RTL and testbench of releases 1.1 and 1.2, which the copy
   with the change of release 1.3 taken out must match. Written by
   ``sha256sum rtl/*.sv tb/*`` in a checkout of 22249bf.

``release_1.2_layout.sha256``
   Checksums of release 1.2's final DEF and netlist, from the build of 22249bf
   in run r18. ``make release_1_2_check`` holds the rebuilt database to them
   before the spares are wired. Written by ``sha256sum 6_final.def
   6_final.v`` in that build's ``orfs/results/ihp-sg13g2/rapla_frm/spare``.

``release_1.3_rtl.sha256``
   Checksums of the RTL and testbench of release 1.3, which the copy with the
   change of release 2.0 taken out must match. Written by
   ``sha256sum rtl/*.sv tb/*`` in a checkout of 1aaf81c.

``release_1.3_layout.sha256``
   Checksums of release 1.3's final DEF and netlist, from the build of 1aaf81c
   in run r22. ``make release_1_3_check`` holds the rebuilt database to them
   before release 2.0's frozen check starts from it. Written by
   ``sha256sum 6_final.def 6_final.v`` in that build's
   ``orfs/results/ihp-sg13g2/rapla_frm/metal``.

``release_2.0_rtl.sha256``
   Checksums of the RTL, testbench and model of release 2.0, which the copy
   with the derivative's change taken out must match (``make
   release_2_0_rtl``). Written by ``sha256sum`` of ``rtl/*.sv``, ``tb/*`` and
   ``model/*`` as committed at 843578d.

``release_2.0_layout.sha256``
   Checksums of release 2.0's final DEF and netlist, from the build of 843578d
   in run r27. ``make release_2_0_check`` holds the rebuilt database to them.
   Written by ``sha256sum 6_final.def 6_final.v`` in that build's
   ``orfs_2_0/results/ihp-sg13g2/rapla_frm/spare``.
