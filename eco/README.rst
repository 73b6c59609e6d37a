================================
Tonale-MSS Metal-Only Changes
================================

A metal-only change rewires the spare cells of the released base in its metal and vias, so that a fix found
after the masks are made needs new metal masks only. The base is the release's layout as make rebuilds it
from the frozen RTL and scripts (``make final gds``, in ``build/pnr``). The change is a script on that
database, ``flow/change.tcl``, driven by an edit file, and it is signed off with its own configuration,
``signoff/tonale_mss_change.toml``. The spare groups and the buffer lattice, their domains and where they
stand are given in the Tonale-MSS Integration Notes.

1. Masks
========

The table below gives the masks that a change rewrites and those it keeps. Every cell keeps its master and
place, fill included, so the base layers never change.

=======================================================  ============
Layers                                                   Change
=======================================================  ============
diffusion, tap, wells, poly, implants, licon, ``li1``    kept
``mcon``, ``met1``, ``via``, ``met2``, ``via2``          rewritten
``met3``, ``via3``, ``met4``                             rewritten
``via4``, ``met5`` (the grid)                            kept
=======================================================  ============

The router reaches a cell pin through an ``mcon`` via, whose ``li1`` pad is the size of the cut and is
placed on the pin, and it routes nothing on ``li1``. The ``li1`` of the layout is therefore that of the
cells.

2. Change folder
================

``make change`` writes the change into ``build/change`` (``CHANGE_DIR``). The table below lists what the
folder holds.

========================  ===========================================================================
File                      Content
========================  ===========================================================================
``edit.txt``              copy of the edit file that was applied
``base_checksum.txt``     checksum lines of the base that was read (section 4)
``source/``               copy of ``rtl/`` and ``tb/`` with the patches of ``eco/`` applied
``change.odb``            database of the change
``final.def``             DEF of the change, read by the sign-off
``final.v``               netlist, and ``final_power.v`` with supply pins
``final_max.spef``        extraction at ss with maximum RC, and ``final_min.spef`` at ff with minimum RC
``rerouted_nets.txt``     every net whose routing differs from the base's, marked ``edited`` or ``moved``
``change.rpt``            edits, nets rerouted, router and antenna violations, route times, slack
``final.gds``             GDS from ``make change-gds``, with ``change_checksum.txt`` of its base layers
========================  ===========================================================================

A net marked ``moved`` was rerouted by the router to make way for an edited one. Its pins are unchanged.

3. Edit file
============

An edit file lists connections, one a line. A ``#`` starts a comment. Names are those of the DEF, with
escaped brackets (``g_channel\[0\]``), and a name given with plain brackets is tried in that form too. The
table below gives the two kinds of line.

=================================  =========================================================================
Line                               Effect
=================================  =========================================================================
``connect SPARE/PIN NET``          the spare pin joins the net, and an input leaves its tie net
``connect SPARE/PIN INST/PIN``     the spare pin joins the net of that pin, or a new net named
                                   ``INST_PIN`` with it when that pin is open
``move INST/PIN NET``              the sink pin leaves its net for the named one
``move INST/PIN INST/PIN``         the sink pin joins the net of that pin, or a new net with it when that
                                   pin is open (a spare output)
=================================  =========================================================================

The lines are applied in order. A spare is an instance whose name starts with ``spare_``. The following
edit is an example only. It puts two spare inverters of one group in series between a net and one of its
sinks, which keeps the function.

.. code-block:: text

   # example: two inverters of group 12 in front of one sink of u_example.enable
   connect spare_g012_inv_0/A  u_example.enable
   connect spare_g012_inv_1/A  spare_g012_inv_0/Y
   move    u_example.gate_reg/D  spare_g012_inv_1/Y

The stage refuses an edit, with a line ``change: refused: ...`` and a non-zero status, before it changes
the database. The table below lists the refusals.

================================================  =========================================================
Edit                                              Refusal
================================================  =========================================================
any other keyword (add, remove, resize, swap)     would add, remove, place or resize a cell, or unknown
``move`` with a cell and no pin                   a cell is never placed
``connect`` on an instance without the prefix     not a spare cell
a spare or instance that does not exist           no spare instance, no instance
a pin, net or target that does not exist          no signal pin, no net or pin
``move`` of an output                             only a sink pin can move
``connect`` of a driven spare output              already drives a net
``connect`` of an input on a net that is no tie   take it off with ``move``
a supply net or pin as target                     supply net
a pin edited twice                                already edited
a net left with no driver or with two             would have N drivers
================================================  =========================================================

4. Released base
================

The frozen check of the sign-off compares the change with the base that make has just rebuilt, which is the
released base only while the tools and the kit are those of the release. The release therefore keeps a
record of its base in ``tools/released_base.txt``, written once by ``make base-record`` from the release
build, and the change stage stops unless its base gives the same checksums. The table below lists the lines
of the record, which ``scripts/base_checksum.py`` computes.

=====================  ==================================================================================
Line                   Content
=====================  ==================================================================================
``def_components``     SHA-256 of the sorted components of the final DEF: name, master, status,
                       location and orientation of every instance, fill included
``gds_base_layers``    SHA-256 over the GDS on every layer but the metal stack (``mcon`` 67/44 and layers
                       68 to 72), each cell hashed from its shapes and placed cells and the top cell from
                       its own shapes and placed cells, without the routing's via cells
``kit``                SHA-256 of the kit files that the flow and the GDS merge read: technology LEF, cell
                       LEF and GDS, SRAM LEF, GDS and Liberty, slow and fast Liberty, GDS layer map
``pnr_version``        version string of the router
``klayout_version``    version of the GDS merge
=====================  ==================================================================================

A difference in ``def_components`` or ``gds_base_layers`` stops the stage. A different kit or tool version
is printed as a note, since a base that still gives the released checksums is the released base. The stage
also sums the components of the database that it reads and stops unless they give the released
``def_components``. ``make change-gds`` sums the change's own DEF and GDS the same way and fails unless
they still give the released checksums.

5. Running a change
===================

The table below gives the make targets. The targets of a change take ``BASE_DIR`` (by default
``build/pnr``, which make rebuilds first) and ``CHANGE_DIR`` (by default ``build/change``).

======================  ===================================================================================
Target                  Work
======================  ===================================================================================
``change``              checks the base, applies the patches and runs the stage with ``CHANGE_EDIT=FILE``
``change-gds``          merges the change's DEF with the cell and SRAM layouts, as the base's GDS is made
``change-signoff``      runs the sign-off of ``signoff/tonale_mss_change.toml`` on the change folder, with
                        its reports in ``CHANGE_DIR/signoff``
``change-selftest``     runs the stage on a scratch copy of the base and requires each refusal once
``base-record``         writes ``tools/released_base.txt`` from ``build/pnr``, for the release only
======================  ===================================================================================

The stage removes the fill, opens an incremental global route, makes the connections, destroys the wires of
every net whose pins changed, closes the global route and routes them in detail with the route stage's
layers and settings. Every library cell is barred meanwhile, so that no step adds or swaps one, and an
antenna violation that routing leaves is bridged in metal. The fill is then placed again as the final stage
places it, and the stage fails unless every component is the base's, in the same place. A router or antenna
violation, an open or short, or an edited net left unrouted also fails the stage, after its outputs are
written for diagnosis. Both corners are extracted and every mode is timed at ss and ff by OpenROAD, as in
the final stage.

A change needs no RTL change when it keeps the function. Where a fix changes the RTL or the testbench, the
patch goes into ``eco/`` as ``NN_name.patch`` (``git diff`` form, applied with ``-p1``), and make applies
every patch in name order to the copy in ``CHANGE_DIR/source``, never to ``rtl/`` or ``tb/``. With no patch,
the log says that the RTL and testbench are the base's. The copy is not synthesized by make. A patched
function must be synthesized from it, and ``files.synth`` of the change's configuration set to that netlist,
before the equivalence check can judge the change.

6. Targets of a change
======================

The change's configuration includes the locked limits of the block unchanged, and names no particular edit.
Its ``[frozen]`` table starts from the base's final DEF and keeps the base layers, the pins, the pin order
and the outline. The table below gives the change's own targets, which the configuration holds as goals.

========================================  ============
Figure                                    Target
========================================  ============
cells added, removed, resized or moved    0
nets rerouted                             recorded
========================================  ============

Every other check of the sign-off applies as it does to the base, among them equivalence with the
synthesized netlist, antennas, timing in both modes at ss and ff, electrical limits on the rerouted nets,
DRC and LVS.
