Kit update
==========

The kit update that follows the frozen design bans four families of
standard cells and raises the per-unit wire capacitance of every routing
layer. Resistance is unchanged. The update is applied at build time by
``flow/kit_update.py``, which reads the installed kit and writes an updated
copy of each file that carries wire capacitance or offers cells to a step.
Nothing of the kit is kept in the repository.

.. code-block:: sh

   make kit-update          # writes build/kit_update
   make kit-update-check    # compares the copy with the installed kit
   make kit-update-selftest # the check must fail on a copy with four faults

The copy is rebuilt when the contents of the script or of any kit file that
it reads change (``build/kit_update/inputs.sum``). ``build/kit_update/done``
marks a complete copy, and make variable ``KIT_UPDATE`` names the folder.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacitance factor
     - Extraction rules index
   * - li1
     - 1.12
     - Metal 1
   * - met1
     - 1.12
     - Metal 2
   * - met2
     - 1.12
     - Metal 3
   * - met3
     - 1.12
     - Metal 4
   * - met4
     - 1.08
     - Metal 5
   * - met5
     - 1.08
     - Metal 6

The extraction rules number the routing layers from li1 upwards. The script
and the check both confirm this order by comparing each rules layer's width
table with the ``WIDTH`` of the technology LEF's routing layer of the same
rank.

The banned cells are every cell whose name matches one of these patterns:

.. code-block:: none

   sky130_fd_sc_hd__dlygate4sd*
   sky130_fd_sc_hd__dlymetal6s*
   sky130_fd_sc_hd__a2111*
   sky130_fd_sc_hd__o2111*

In the installed kit they match 19 cells: the three ``dlygate4sd`` and three
``dlymetal6s`` delay cells, seven ``a2111o`` and ``a2111oi`` cells and six
``o2111a`` and ``o2111ai`` cells.

Contents of build/kit_update
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - File
     - Made from
     - Change
   * - ``rules.openrcx.sky130A.max.calibre``
     - ``libs.tech/openlane/rules.openrcx.sky130A.max.calibre``
     - coupling and fringe (or diagonal) capacitance of every ``OVER``,
       ``UNDER``, ``DIAGUNDER`` and ``OVERUNDER`` row scaled by the wire
       layer's factor
   * - ``rules.openrcx.sky130A.nom.calibre``
     - the same, ``nom``
     - as above
   * - ``rules.openrcx.sky130A.min.calibre``
     - the same, ``min``
     - as above
   * - ``setRC.tcl``
     - ``platforms/sky130hd/setRC.tcl`` of the flow scripts
     - ``-capacitance`` of each ``set_layer_rc -layer`` scaled
   * - ``sky130_fd_sc_hd__nom.tlef``
     - ``sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef``
     - ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` of each routing
       layer scaled
   * - ``sky130_fd_sc_hd__ss_100C_1v60.lib``
     - ``sky130_fd_sc_hd/lib``, the same name
     - ``dont_use : true ;`` on each banned cell, wire-load capacitance
       scaled by 1.12
   * - ``sky130_fd_sc_hd__tt_025C_1v80.lib``
     - the same
     - as above
   * - ``sky130_fd_sc_hd__ff_n40C_1v95.lib``
     - the same
     - as above
   * - ``dont_use.tcl``
     - written by the script
     - sets ``banned_cells`` to the four patterns above
   * - ``banned_cells.txt``
     - the slow Liberty file
     - the names of the banned cells, one a line

Every scaled value is written with nine significant digits. Every other
line of each file is copied unchanged.

Fields left unchanged
---------------------

Resistance is left exactly as the kit has it: the ``RESOVER`` tables and the
last column of every other row of the extraction rules, ``-resistance`` and
the via lines of ``setRC.tcl``, and ``RESISTANCE`` in the technology LEF. The
``RESOVER`` rows hold two spacings, a zero (or a spacing in the last row)
and a resistance, so no capacitance is taken from them. ``UNITS`` in the
technology LEF is left alone, since ``CAPACITANCE PICOFARADS 1`` is a unit.

Pin capacitance and the timing tables in the Liberty files are properties of
the cells and stay as they are. The wire-load models carry a single
capacitance per unit length for all layers. No step uses them, because
synthesis reads the technology LEF, but they are scaled by the lower layers'
factor of 1.12 so that the copy agrees with the update wherever it is read.

These kit files carry capacitance but are read neither by the flow nor by
sign-off, so they have no copy: the ``min`` and ``max`` technology LEFs
(which differ from ``nom`` only in resistance), the ``*.magic`` and
``*.spef_extractor`` rules, and the Liberty files of other corners. The cell
LEF and the SRAM views hold no capacitance.

Use in the ECO
--------------

The ECO reads the copy in place of the installed files. Its sign-off
configuration gives each corner the rules and Liberty copy of the second
table below, and a configuration of that form reads without error in
``signoff validate``.

.. list-table::
   :header-rows: 1

   * - Step
     - Reads
   * - synthesis and repair
     - ``dont_use.tcl`` (``set_dont_use $banned_cells``) and the Liberty
       copies
   * - layout, estimates
     - ``setRC.tcl`` in place of the flow scripts' file, and the technology
       LEF copy
   * - extraction in the flow
     - ``rules.openrcx.sky130A.max.calibre`` (slow) and ``min`` (fast)
   * - sign-off
     - a second ``[[corner]]`` entry of each locked corner, with ``rcx`` and
       ``lib`` from the table below

.. list-table::
   :header-rows: 1

   * - Corner
     - ``rcx``
     - ``lib``
   * - ``ss_100C_1v60``
     - ``build/kit_update/rules.openrcx.sky130A.max.calibre``
     - ``build/kit_update/sky130_fd_sc_hd__ss_100C_1v60.lib``
   * - ``tt_025C_1v80``
     - ``build/kit_update/rules.openrcx.sky130A.nom.calibre``
     - ``build/kit_update/sky130_fd_sc_hd__tt_025C_1v80.lib``
   * - ``ff_n40C_1v95``
     - ``build/kit_update/rules.openrcx.sky130A.min.calibre``
     - ``build/kit_update/sky130_fd_sc_hd__ff_n40C_1v95.lib``

A step that loads the frozen database keeps the layer capacitance that
the database took from the installed LEF, and ``setRC.tcl`` sets the
figures that its estimates use. The technology LEF copy serves the steps
that read the LEF afresh, such as synthesis.

Note that the frozen layout stages never call ``set_dont_use``, so the
banned cells are kept out of the ECO's repair only where it reads the
Liberty copies or sets ``banned_cells`` itself. A project check that reads
``setRC.tcl`` or the kit's Liberty files, such as the clock tree check,
must be pointed at the copy for the ECO.

Check
-----

``checks/kit_update_check.py`` compares the copy with the installed kit line
by line and field by field. It keeps its own table of factors and patterns,
typed from the update, rather than the script's. It fails when:

* a file of the copy or of the kit is missing,
* a line that the check reads as a field cannot be parsed (every line of the
  rules and of ``setRC.tcl``, the capacitance lines of the technology LEF
  and the wire-load models of the Liberty files),
* a capacitance is not the kit's times its layer's factor,
* a resistance, or any other field, differs from the kit's,
* a banned cell lacks ``dont_use : true`` in any Liberty copy, or an allowed
  cell has it,
* ``dont_use.tcl``, read by ``tclsh``, does not set ``banned_cells`` to
  exactly the four patterns, or ``banned_cells.txt`` does not list exactly
  the cells that they match.

A capacitance passes within half a unit in the last digit that the copy
writes, and never looser than six significant digits.

The self-test writes a second copy in ``build/kit_update_selftest`` with
four faults: met2 left at the kit's capacitance in the ``max`` rules,
``dont_use`` taken off ``sky130_fd_sc_hd__a2111o_1`` at ss, added to
``sky130_fd_sc_hd__inv_1`` at tt, and the met1 resistance changed in
``setRC.tcl``. It passes only if the check fails, names each fault, and
passes the ``nom`` rules and the ff Liberty copy, which carry none. On the
installed kit the check passes every file and the self-test passes, with
315 faults in the ``max`` rules (the met2 capacitances that are not zero).
