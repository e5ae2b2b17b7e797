Metal-only ECOs
===============

An ECO changes the released layout of a level through its spare cells and upper layers
alone. The RTL and the flow's scripts stay as released, so that ``make`` rebuilds the
released database, and each ECO is a patch script on that database with its own sign-off
configuration.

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
patch uses is taken by an earlier ECO already, and if markers are left after the last
round. The stage writes its own copy of the spare map, ``build/L/eco/NAME/spares.tsv``,
in which the spares that the patch used carry the ECO's name in the ``used`` column and
their inputs as connected now. The log of the stage is ``logs/eco_route.log`` and the
markers of the last round are in ``reports/eco_route_drc.rpt``.

``released.sha256`` is in the format of ``sha256sum``, with the paths of the build. Its
figures are taken from the signed-off build of the release, and every ECO fails until
they are filled in.

RTL changes
-----------

A functional ECO keeps its RTL change as ``eco/L/NAME.rtl.patch``, a unified diff with the
paths ``rtl/...``. ``make eco-synth LEVEL=L ECO=NAME`` copies ``rtl/`` into
``build/L/eco/NAME/rtl``, applies the diff there and synthesizes the copy with the released
synthesis script into ``build/L/eco/NAME/synth.v``; ``rtl/`` itself stays as released. The
ECO's sign-off configuration then names that netlist as ``files.synth``, so that the
equivalence check compares the ECO's layout with the changed RTL.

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
nothing.

Sign-off
--------

Each level's ECO has a configuration of its own, ``signoff/L_eco.toml``, with the level's
limits, modes, ports and exceptions, the ECO's layout in ``[files]`` and the released
layout as the start of ``[frozen]``. Its goals hold cells added, removed, moved and
resized at zero. The checks that a metal-only change can break are run::

    signoff run signoff/L_eco.toml --only frozen,placement,routing,drc,lvs,timing,goals --out build/signoff/L_eco

``placement`` is in the list because the level's goals include the die area, which that
check measures. The top's run adds ``bench``, because the top's limits bound two figures of
the bench. ``make signoff`` runs both levels' trial ECOs and these runs.

The trial ECO
-------------

``trial.tcl`` at each level changes no function: one input of the first unused spare
NAND2 of the map moves from its group's tie-low net to the tie-high net. The output of
that spare stays high and drives nothing.
