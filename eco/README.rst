ECOs and earlier releases
=========================

The checkout builds release 2.5, a new layout of both levels. Each earlier
release is built and signed off from its own commit, which
``make signoff RELEASE=VERSION`` extracts into ``build/release_VERSION/tree``
with ``scripts/release_tree.sh``. The folder ``release_VERSION`` here names
the commit, holds the sums of its RTL and copies of the sign-off
configurations that the release reads, and, where the release is not the
commit's default, the arguments of its ``make signoff``.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what its ``make signoff`` builds there
   * - 2.4
     - f2eb46d
     - release 2.4 whole from its RTL, as in run full-22 (commit 6c2090a,
       from which f2eb46d differs in documents and in the record row that
       commit c07af47 renewed)
   * - 2.3
     - f4ae514
     - release 2.3 whole from its RTL, as in run full-21 (commit 9736720,
       from which f4ae514 differs in documents and in the two record rows
       that commit e65ef0d renewed)
   * - 2.2
     - 55125d4
     - release 2.2 whole from its RTL, as in run full-20 (commit 9c97c31,
       from which 55125d4 differs in documents alone)
   * - 2.1
     - a4b4eed
     - release 2.0 from its RTL, then the metal-only ECO below in a patched
       copy of that tree (``scripts/signoff_eco.sh``)
   * - 2.0
     - a4b4eed (``RELEASE=2.0``)
     - release 2.0 alone, whose final DEF files match run full-15's
   * - 1.3
     - 45083b6
     - release 1.2, then release 1.3's ECO on it

Commit a4b4eed builds the same files as commit 76c2aa4 of runs full-18 and
full-19, and differs from it in documents alone. Up to release 2.1 the rule
was that a change which must keep a routed layout is made as an ECO: a
folder here holds its RTL and test changes as a patch that make applies to a
copy of the checkout, a script on the frozen routed database, and its own
sign-off configuration with the same limits, a ``[frozen]`` table and its own
targets. The scripts of the 2.1 ECO (``release_2.1``, ``scripts/eco.mk``,
``scripts/eco_checks.mk``, ``scripts/signoff_eco.sh``,
``scripts/eco_tree.sh`` and the scripts they call) stay in the tree for
reference. They run at commit a4b4eed, and neither the head's build nor CI
calls them.

Release 2.1
-----------

Release 2.1 gives ``ID`` its revision field (0x4B434D03, Kimbolton-CDM
interface specification, Chip revision) by a metal-only ECO on release 2.0's
final chip database. The partition is not touched. Every cell, the outline,
the pins and the clock tree are release 2.0's, and so is every layer from
Via3 up.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - the RTL, model and bench change, applied by ``scripts/eco_tree.sh``
       with no fuzz to a copy of the checkout
   * - ``base.sha256``
     - the sums of run full-15's final DEF files at both levels, and the
       thread count of that run
   * - ``eco.sh``
     - the ECO stage, run by ``make eco-layout``
   * - ``edit.tcl``
     - finds the ID address decode and the read-data bit by structure, picks
       the nearest free spare group and reconnects its gates
   * - ``def_wiring.py``
     - turns every routed net but the changed ones into special wiring, so
       that the router holds it as it stands, and reads routed wiring back
   * - ``route.tcl``
     - routes the changed nets on Metal1 to Metal3 in a session read from
       that DEF
   * - ``splice.py``
     - writes the routed wiring of the changed nets into the edited database
   * - ``final.tcl``
     - the final database, netlist, DEF and extraction, as the frozen flow's
       final stage writes them, without placing fill cells again
   * - ``paths.tcl``
     - the paths through the new gates, in every mode at both corners
   * - ``kimbolton.toml``
     - the chip's sign-off configuration for 2.1

The change
~~~~~~~~~~

``read_data[1]`` of ``reg_file`` loads through an o21ai whose A2 input is
the inverted read value of bit 1. Synthesis built ``request_address == 0``
for the ID bits that read 1, so the ECO takes that decode and makes A2 read
NOT(value OR select). The nearest spare group does it with its mux (the
tie-low A1 input selected on the ID address), or else with its inverter and
NOR gate. Groups are tried by distance to the three pins that the change
joins. A form whose pins the router cannot reach without a short against a
held wire is passed over, since no other net may move.

On release 2.0's layout the nearest group is ``spare_11``, about 120 um above the
read-data logic. Its mux output lies under a Metal2 wire of another net, so
the router gave a short there, and the ECO uses the group's ``inv_2`` and
``nor2_2``. Five nets are routed again: the inverted read value, the ID
decode, the spare group's tie-low net (which loses two loads) and the two
new nets.

Masks
~~~~~

The changed nets are routed on Metal2 and Metal3 with Metal1 and Via1 at
the pins, so the ECO changes five masks: Metal1, Via1, Metal2, Via2 and
Metal3. The database holds no fill, so ``scripts/eco_gds.sh`` takes every
other layer from release 2.0's final GDS, streams the ECO's DEF for these
five, and fills only Metal1 to Metal3 again with the kit's metal filler and
``scripts/gap_fill.py``. ``scripts/gds_compare.py`` then compares the two
GDS files cell by cell on every layer outside the five and must find no
difference. Its bad input is a copy of release 2.0's GDS with one Activ fill
square moved by ``tests/cases/gds_fill_moved.py``.

Build and sign-off
~~~~~~~~~~~~~~~~~~

At commit a4b4eed, ``make signoff`` (``scripts/signoff_eco.sh``) builds
release 2.0 from that commit at the thread count in ``base.sha256`` and stops the ECO unless both
final DEF files match the sums. It then makes the patched copy in
``build/release_2.1/tree``, whose build folder holds the partition as built,
the patched RTL's synthesis (for ``equiv``) and the ECO's database and GDS.
The partition is signed off again in the copy, since the chip's ``levels``
check compares its report with the patched RTL, and the chip with
``kimbolton.toml`` here. The copy has no lock beside it, so the lock is
judged at the checkout's root in the same run. Every own check then runs in
the copy on the 2.1 databases.

Run full-17
~~~~~~~~~~~

Run full-17, the release run of 2.1 (commit e69d7a4), rebuilt release 2.0
with final DEF files equal to run full-15's, took ``spare_11``'s inverter
and NOR gate after its mux's output proved unreachable, and routed 623 um of
new wire. The ``[frozen]`` check passed with no cell added, removed, moved
or resized and 5 nets rerouted, and the GDS equals release 2.0's on every
layer outside the five. The partition is SIGNOFF PASS and the chip SIGNOFF
OPEN with only ``spi_miso`` open, as in release 2.0. The paths through the
new gates have +1.890 ns of setup and +0.448 ns of hold at worst
(``runs/full_pass_17.rst``).

Run full-17 failed one step outside the ECO, the chip's floorplan check,
which counted each partition copy with its fill. Run full-18 (commit
76c2aa4), with the check counting cells and SRAMs, rebuilt the same final
DEF files at both levels, took the same spares and passed all 43 steps
(``runs/full_pass_18.rst``). ``make signoff RELEASE=2.0`` on the same commit
passed all 35 of its steps with run full-15's DEF files (run full-19,
``runs/full_pass_19.rst``).

Release 1.3 was such an ECO on release 1.2's routed layout, written before
this rule, inside its own commit. ``release_1.3`` keeps what builds it again:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``commit``
     - the commit of release 1.3
   * - ``rtl.sha256``
     - the sums of that commit's RTL, written by ``scripts/release_tree.sh sums 1.3``
   * - ``lane_pair.toml``, ``kimbolton.toml``
     - release 1.3's sign-off configurations, with the ``[frozen]`` tables that
       hold each level to release 1.2's routed database

``make signoff RELEASE=1.3`` extracts that commit into
``build/release_1.3/tree``, checks its RTL against the sums and its sign-off
configurations against the two here, and runs its own ``make signoff`` there.
That builds release 1.2 from its RTL in ``build/base`` of the tree, applies
release 1.3's RTL change and patch scripts, and signs off both levels, as in
run full-12 (about two and a half hours on eight threads). It needs the
repository's history, which a clone carries.
