Metal-only ECOs
===============

An ECO changes the released layout of a level through its spare cells and upper layers
alone. The RTL and the flow's scripts stay as released, so that ``make`` rebuilds the
released database, and each ECO is a patch script on that database. The trial ECO of each
level, which changes no function, has a sign-off configuration of its own.

Running an ECO
--------------

``make eco LEVEL=L ECO=NAME`` (``NAME`` defaults to ``trial``) builds the level's finished
layout if it is not built yet and then:

1. compares the SHA-256 of ``build/L/final.gds`` and ``build/L/final.v`` with the figures
   of the released layout in ``released.sha256``, and stops if either differs or is
   missing;
2. copies ``build/L/final.odb`` to ``build/L/eco/NAME/released.odb`` and sources the patch
   ``eco/L/NAME.tcl`` on it;
3. routes the nets whose connections the patch changed, with their old wires removed, on
   the level's signal layers, and routes the nets of any marker that the router leaves
   again, up to four rounds;
4. extracts the layout, reports timing at both corners and writes ``final.odb``,
   ``final.def``, ``final.v``, ``final.spef`` and ``final.gds`` in ``build/L/eco/NAME``.

The stage fails if the patch or the route adds, removes, resizes, moves or turns any cell,
fill included, if the patch changes no connection or a supply net, if a spare that the
patch uses is taken by an earlier ECO already, if markers are left after the last round,
and if a slew, load or fanout is over its limit at either corner (``reports/final_electrical.txt``),
in which case it removes the layout that it wrote. The stage writes its own copy of the spare map, ``build/L/eco/NAME/spares.tsv``,
in which the spares that the patch used carry the ECO's name in the ``used`` column and
their inputs as connected now. The log of the stage is ``logs/eco_route.log`` and the
markers of the last round are in ``reports/eco_route_drc.rpt``.

A net whose connections change is routed again whole, also an old net that only gains or
loses a load. Keep the route on the level's signal layers: a lower top layer for the
detailed router makes it route again every net with wire above that layer, and one for the
global route alone does not keep the old nets down. The sign-off configuration holds the
layers above the ECO's instead.

``released.sha256`` is in the format of ``sha256sum``, with the paths of the build. Its
figures are taken from the build of the release, at the thread counts of ``make signoff``
(8 for the slice's layout, 4 for the top's), because the layout depends on them. It holds
the figures of release 2.0, from its build at those thread counts, which a clean clone
rebuilt exactly. Releases 1.1 and 1.2 kept the figures of release 1.1 here.

Functional ECOs
---------------

The make flow makes, routes and checks a functional patch like the trial one. It has no
steps for the rest of a functional ECO: the changed RTL beside the released one, its
reference synthesis, the timing models of an ECO'd slice under the top, the equivalence of
the ECO netlist with the changed RTL, and a sign-off configuration and hand-off of the ECO
layouts. Release 1.2 had them at its own commit, 5cf0746 (Lakelet-EPC releases, Release
1.2).

Writing a functional patch
~~~~~~~~~~~~~~~~~~~~~~~~~~

No tool computes the patch. Read the changed registers' next-state cones from a synthesis
of the changed RTL (register names match, gate and net names do not) and build only those
cones from spares. A functional patch sources ``eco/spares.tcl`` for these procedures:

.. list-table::
   :header-rows: 1

   * - Procedure
     - Does
   * - ``eco_released_net INSTANCE PIN MASTER OUTPUT``
     - returns the net on the pin and stops unless exactly one ``MASTER`` drives it from
       ``OUTPUT``, so that a patch written for one netlist stops on another
   * - ``eco_pin_net INSTANCE PIN``
     - returns the net on the pin, unchecked (for the QN of a register the patch names)
   * - ``eco_pick LOADS NEEDS ?TAKEN?``
     - picks spares for ``NEEDS`` (``CELL:COUNT``, where ``CELL`` may hold ``*`` to take
       either flavour) nearest the centre of the cells ``LOADS``, with the spares ``TAKEN`` by
       earlier calls of the patch counted as used, and returns them in the order of the
       needs
   * - ``eco_drive INSTANCE OUTPUT NET``
     - makes the net ``NET`` and puts the spare's output on it
   * - ``eco_register INSTANCE REGISTER``
     - records that the spare flop becomes the RTL register, in
       ``build/L/eco/NAME/registers.tsv``. An equivalence check pairs registers by name,
       and a spare flop keeps its spare name in the layout, so the proof needs this list.

Name every new net ``eco_NAME_...``: ``make eco-report`` finds the ECO's paths by that
prefix. A flop keeps QN only, so a register's value comes inverted from its QN net.

``eco_pick`` calls ``scripts/eco_pick.py`` with the spare check's map, bound, demands and
clock domains of the level (``ECO_PICK``, which make sets). For each need it tries the
unused spares of that type from the nearest outward and takes the first one with which
the bound of every spare type, the demands and the domains still pass, with the picks and
the spares used before counted as logic. A type that a group holds once, a flop or an
``XOR2`` of one flavour, is where this matters: the nearest one can leave logic cells
beyond the bound of the next unused one. The script stops when no spare of a type keeps
the check passing, and when the map fails the check before any pick. Each pick is logged
as ``eco: picked INSTANCE (CELL, group G, D um from the loads' centre)``.

Call ``eco_pick`` again with a smaller load set to place the last gates of a cone beside a
far register, and pass what the patch has taken so far.

Timing
~~~~~~

A spare gate 20 um from its loads costs about 65 ps at SS (Lakelet-EPC specification, Spare
cells). Take a carry or a decode that the released netlist builds deep from the registers
again, rather than extend the released chain by another stage. In release 1.2 the slice's
first patch of the tick counter took the carry into bit 8 from the end of the counter's
ripple chain and missed setup at SS. The released patch decoded all ones of bits 7:0 from
the flops and from the tick's own decode of bits 4:1 (run record Release 1.2: ECOs and
record runs).

Checks of an ECO
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Writes
     - Fails when
   * - ``make eco-report LEVEL=L ECO=NAME``
     - ``reports/eco_timing.txt``, the worst setup and hold slack at SS and FF of the paths
       through the ``eco_NAME_`` nets (``scripts/eco_timing.tcl``). ``reports/eco_layers.txt``,
       the layers and cells whose shapes differ from the released GDS
       (``scripts/gds_diff.py layers``).
     - No net or no path matches the prefix, or a cell is in one GDS only or placed
       elsewhere.
   * - ``make eco-floorplan LEVEL=L ECO=NAME``
     - Nothing. The floorplan check runs on the ECO's final DEF.
     - As the floorplan check.
   * - ``make spare-check LEVEL=L SPARE_MAP=... SPARE_FINAL=... SPARE_REPORT=...``
     - The spare check's report on the ECO's own map and final DEF.
     - As the spare check, with the used spares counted as logic.

The slack in ``eco_timing.txt`` is reported, not judged, because the sign-off's timing
check judges it.

Writing a patch
---------------

The patch runs after the released database, the level's settings and its constraints are
loaded. It can use:

.. list-table::
   :header-rows: 1

   * - Name
     - Contents
   * - ``spares``
     - the spare map of the level (``build/L/spares.tsv``), one dictionary per spare with
       the keys ``instance``, ``cell``, ``group``, ``x_um``, ``y_um``, ``orient``,
       ``inputs`` (a dictionary of input pin to net) and ``used``
   * - ``eco_connect INSTANCE PIN NET``
     - connects the pin to the net, also on spare cells and tie nets, which are dont_touch
   * - ``block``, ``db``
     - the database's block and the database, for OpenROAD's database commands

A patch picks its spares from the map by cell and group, and takes the tie nets of a
group from the outputs of the group's tie cells, never from assumed names. Every spare
input is tied to the group's tie-low net at first, and the group's tie-high net drives
nothing. A functional patch picks through ``eco_pick`` instead (above).

Sign-off
--------

Each level's trial ECO has a configuration of its own, ``signoff/L_eco.toml``, with the
level's limits, modes, ports and exceptions, the ECO's layout in ``[files]`` and the
released layout as the start of ``[frozen]``. Its goals hold cells added, removed, moved
and resized at zero. The checks that a metal-only change can break are run::

    signoff run signoff/L_eco.toml --only frozen,placement,routing,drc,lvs,timing,goals --out build/signoff/L_eco

``placement`` is in the list because the level's goals include the die area, which that
check measures. The top's run adds ``bench``, because the top's limits bound two figures of
the bench. ``make signoff`` runs both levels' trial ECOs, their spare checks and these
runs.

The trial ECO
-------------

``trial.tcl`` at each level changes no function: one input of the first unused spare
NAND2 of the map moves from its group's tie-low net to the tie-high net. The output of
that spare stays high and drives nothing.
