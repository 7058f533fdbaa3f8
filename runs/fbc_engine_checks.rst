Engine flow checks on bad input
===============================

Both checks of ``make ci-flow`` were run once on a database or constraint
file that was damaged on purpose, to see that they fail. The damaged copies
were made in ``build/`` only, from the first engine placement.

Floorplan and scan check
------------------------

A copy of the placed engine got one ``sg13g2_lgcp_1`` instance and had the
SCE pin of one inferred ``sg13g2_slgcp_1`` gate moved to a tie-low cell.
``scripts/check_floorplan.tcl``, pointed at the copy with
``FLOW_BUILD_DIR``, failed with exit code 1:

.. code-block:: text

    check_floorplan: _93624_/SCE comes from cell sg13g2_tielo
    check_floorplan: FAIL 1 sg13g2_lgcp_1 gates
    check_floorplan: FAIL 1 of 93 sg13g2_slgcp_1 gates have SCE tied or driven from elsewhere
    Error: check_floorplan.tcl, 324 check_floorplan: 2 failures

Note that ``swapMaster`` refuses to turn an ``sg13g2_slgcp_1`` into an
``sg13g2_lgcp_1``, since the two cells differ in their pins, so the plain
gate had to be added as a new instance.

Constraint check
----------------

A copy of ``constraints/fbc_engine.func.sdc`` with the clock port misspelled
(``clock``) stopped the read:

.. code-block:: text

    check: typo.sdc refused: build/fbc_engine/bad/typo.sdc: Error: typo.sdc, 7 get_ports clock matches nothing

A copy without any port delay failed ``flow/stages/check.tcl``:

.. code-block:: text

    Warning: There are 152 input ports missing set_input_delay.
    Warning: There are 122 output ports missing set_output_delay.
    Warning: There are 5505 unconstrained endpoints.
    check: FAIL check_setup finds unconstrained endpoints, ports without delays or loops

Note that ``check_setup`` returns 1 when it finds nothing and 0 otherwise,
and that its warnings do not pass through ``sta::redirect_string_begin``.
The first version of the check read the redirected text and would have
passed every design, so the check now tests the return value.

Not tried on bad input: the macro checks, since the engine holds no macro,
and an open supply pin.
