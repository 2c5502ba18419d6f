=========================
Reproducible layout files
=========================

The two release builds of 1.2 (commits 02e7c86 and a7ccd05, equal in
netlists, DEFs and views) gave different hand-off sums for every GDS and
SPEF file. The GDS files differ only in the dates of the library and of
each cell (``BGNLIB`` and ``BGNSTR`` records: 1 and 205 in the lane, 1 and
280 in the top and in the ECO'd top), the SPEF files only in their
``*DATE`` line. Library name, units, cell names and cell order were equal.

Change
======

``flow/lib/merge_gds.py``, which writes every level's ``final.gds`` (lane,
top, ECO'd top), writes without time stamps (KLayout's
``SaveLayoutOptions.gds2_write_timestamps = False``, which leaves all date
fields zero) and names the library ``LIB`` itself, the name KLayout gave
before. The cells go out in the order of the copied tree, which follows the
DEF and the cell layouts as read; the two builds already had it equal.

``scripts/extract_spef.tcl`` writes the file with the date line fixed at
``*DATE "00:00:00 Thursday January 01, 1970"``, the Unix epoch in the
tool's own format. OpenROAD's ``write_spef`` (26Q2) takes the time of
writing and has no option to leave it out (its options are ``-net_id``,
``-nets`` and ``-coordinates``; ``write_sdc`` has ``-no_timestamp``,
``write_spef`` has nothing like it), so the line is set in the same session
that wrote the file: the tool writes to a file of its own in the temporary
folder, and the script copies it to ``SPEF_OUT`` with the date line
replaced and every other byte as written, then deletes it. No dated file or
extra file is left in the output's folder. ``*VENDOR``, ``*PROGRAM`` and
``*VERSION "26Q2"`` were equal in both builds and change only with the tool;
they stay.

Every SPEF file that the flow makes comes from that script: the hand-off's
(``handoff_spef`` in ``flow/handoff/rules.mk`` and
``flow/plinth_sre_eco/rules.mk``), the lane's ``7_final.spef`` and
``final.spef`` (``write_spef`` in ``flow/sre_lane/finish.tcl`` copies the
file that ``extract_wires`` of ``tools/layout_hooks.tcl`` had this script
write), and those of ``make clock-tree``, ``make rc-correlation`` and
``make idle-power``. So the finish scripts, the route scripts and the
hand-off rules are unchanged: the top's ``finish.tcl`` writes no SPEF, and
the hand-off copies ``final.gds`` with ``cp`` and extracts with the script.

Nothing reads the date. No script of the project or of sign-off reads a
SPEF's ``*DATE`` line or a GDS file's dates: ``scripts/handoff_view.py``
looks for dates in the LEF, Liberty and SDC views only,
``scripts/idle_power.py`` compares file times, not header lines, and sign-off
reads the GDS files through KLayout and extracts its own SPEF files.
``scripts/check_gds_lanes.py`` passes on the new files (below).

Runs
====

In the working tree of branch ``reproducible`` (from main at 0d0b9d3), with
the release build of 02e7c86 in ``/var/cache/plinth/release`` as input,
read only, and the outputs in this tree's own build folder
(``build/repro_check``). Each file was written twice, one run after the
other, with the command lines of the flow's rules:

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - file, from
     - two runs, sha256
     - release build's file, sha256
   * - lane GDS, ``lane_flow/sre_lane/7_final.def``
     - ``92520ea0…a3386``, both
     - ``a20111ab…a3c54`` (a7ccd05: ``a1a8f3a0…e1933``)
   * - top GDS, ``top_flow/7_final.def``, lane GDS above
     - ``01d2a16f…97fe6``, both
     - ``ff39bef1…0d07a``
   * - ECO'd top GDS, ``eco/7_final.def``, lane GDS above
     - ``1a978737…ffb93``, both
     - ``e36f915e…97066``
   * - lane SPEF, ``extract_spef.tcl`` on the lane DEF
     - ``34ec10db…99420``, both
     - hand-off slow ``998591a5…e3835``
   * - lane SPEF, through ``extract_wires`` and ``write_spef`` in a
       layout session on ``7_final.odb``, as the finish stage does
     - ``34ec10db…99420``, both
     - ``7_final.spef`` ``ed0a1cea…83c79``
   * - top SPEF, ``extract_spef.tcl`` on the top DEF
     - ``52eaf1e8…5336f``, both
     - hand-off slow ``6b8b6ba1…801ae``

Full sums:

- lane GDS ``92520ea0152873706bfae2114e84ec7bafc4b7ddf32d276634c526a764ea3386``
- top GDS ``01d2a16f4f9fd493061ae0c51d009e4fca6632315989174f81007fc911897fe6``
- ECO'd top GDS ``1a978737ff2d1cf8cdaf99bf05de2aca12993abc5995bdee1b215e114f5ffb93``
- lane SPEF ``34ec10dbef756b4ef5fd3973c1d71f6d41d313fcb1645efd45f246f58b299420``
- top SPEF ``52eaf1e80ed9008624b583d7a02f59cfc691f8e711f9bf5f8d72aec89e15336f``

Each new GDS file equals the release build's record for record except the
``BGNLIB`` and ``BGNSTR`` dates, now zero, and each new SPEF file equals the
release build's except the ``*DATE`` line. ``check_gds_lanes.py`` on the new
top and lane GDS: same box, 331,465 instances and 245,001 shapes, four
placements, ok. ``scripts/handoff_manifest.py`` on two folders laid out as
the hand-off (the lane's and the top's GDS and slow SPEF, one folder from
each run) wrote two equal lists of sums.

Two builds of one commit
========================

At commit 6b49cdb, release 2.0's release commit, two clean clones with
empty build folders of their own built both levels and the hand-off at 4
threads, one beside the other: the release run's clone with ``make
signoff-views`` as the first step of its script, and a second clone with
``make signoff-views`` alone. The 36 files of the two ``build/handoff``
folders were compared by ``sha256sum`` (``find . -type f | sort | xargs
sha256sum`` in each, then ``diff``): all 36 are equal, the ``MANIFEST``
included, which names the commit and a clean tree. They are both levels'
GDS, netlists and SPEF at three corners, and the views: LEF, Liberty at
three corners, six SDC files a level and the pin files. The lanes' and
the top's routed DEFs and the lane's synthesis netlist are equal too, and
equal those of the integration build of 36af278, whose RTL, constraints
and flow scripts are the same. The sums are in the release notes, section
"Release 2.0".

The same was done at ff2c912, release 2.0's release commit after the
read-path fix: the release run's clone and a second clone built both
levels and the hand-off side by side. All 36 files of the two hand-off
folders, as ``make signoff-views`` wrote them, are equal, the ``MANIFEST``
with its clean-tree header included, and so are both levels' routed DEFs,
GDS and synthesis netlists. The release run's last ``make handoff``
rewrote the ``MANIFEST`` with a header that names ``runs/bist_record.rst``
as changed in the checkout; its 35 sums are unchanged.

What was not run
================

The comparison covers one machine and one thread count (4); another thread
count gives another layout. The other hand-off files (netlists, LEF,
Liberty, SDC, pin files) were not checked by the one-DEF runs above; the
two builds of 6b49cdb have them equal. In a build
folder made before this change, the lane's ``7_final.spef`` and
``final.spef`` keep their dates until the finish stage runs again, since
that stage's stamp holds ``finish.tcl`` and not the extraction script; the
hand-off's SPEF files are remade, as their stamp holds the script.
Sign-off's own parasitics (``build/signoff/*/parasitics``) are written by
the sign-off command and still carry dates; they are not hand-off files.

You repeat a pair with, for the lane GDS::

   klayout -zz -r flow/lib/merge_gds.py -rd design=sre_lane \
     -rd def_file=BUILD/lane_flow/sre_lane/7_final.def -rd out_file=OUT.gds \
     -rd tech_file=$PLATFORM_DIR/KLayout/asap7.lyt -rd lefs='LANE_LEFS' \
     -rd cell_layouts='LANE_CELL_GDS' -rd allow_empty='fakeram.*'

and for a SPEF::

   PLATFORM_DIR=... SPEF_DEF=BUILD/lane_flow/sre_lane/7_final.def SPEF_LEFS='LANE_LEFS' \
     SPEF_OUT=OUT.spef openroad -no_splash -exit -threads 2 scripts/extract_spef.tcl

with ``LANE_LEFS`` and ``LANE_CELL_GDS`` as ``flow/sre_lane/rules.mk`` sets
them, then ``sha256sum`` on the two outputs.
