Engine placement on the reworked RTL: timing repair stopped
===========================================================

The engine RTL that is bit-exact for back-to-back frames (radix-4 divider,
lockstep write-backs, dynamic choice of the next multiply-accumulate step)
was synthesized and placed by the CI flow of the time, which ran the whole
placement stage with timing repair (4 threads):

.. code-block:: text

    synth: cells_without_buffers 52851
    synth: logic_cells 48273
    synth: flops 5297
    floorplan: cell area 761975 um2 at 58% gives a core side of 1149.1 um and a die side of 1157.76 um
    [INFO RSZ-0099] Repairing 5264 out of 5264 (100.00%) violating endpoints...
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -9.926 |    -1989.2 |    -9336.9 |   5264 | u_cmac.b2_q\[4\]$_SDFF_PN0_/D

Every endpoint failed, by up to 9.9 ns after global placement. The worst
path ends at the multiplier's operand register: the step choice, the
operand selection and the operand register share one cycle. The run was
stopped after 7 minutes in repair, because repair cannot close a path that
needs a register stage, and it would have held CI for hours.

Fix that followed: CI now stops at global placement (``make ci-flow``
builds ``3_global_place.odb``), which is where its checks apply (no
unconstrained endpoint, every constraint matches, legal macros, supplies
connected) and ``signoff run --early`` reads that database. The RTL needs a
register between the step choice and the operand selection; an attempt
that kept the result bit-exact made some write-back words late, so it was
not kept. This is the main open item of the engine.

The CI stage then ran on its own with 12 threads in 13 minutes, and
legalized:

.. code-block:: text

    global_place: setup_wns_ns -9.728
    global_place: setup_tns_ns -8392.55
    global_place: cells 71762
    global_place: buffers 18913
    global_place: utilization 0.711
    check: 3_global_place passes in mode func
    check: 3_global_place passes in mode shift
    check_floorplan: FAIL placed utilization 0.711, at most 0.70

The first try of the stage stopped on PSM-0069 in the grid check, because
globally placed cells sit off their rows; the stage now legalizes before it
joins the supplies. The utilization miss is listed in ``signoff/pending``:
the die is sized from the cell area without the synthesis buffers, and
18,913 buffers remain after placement. ``signoff run --early`` on this
database passes lock, sdc, constrained and exceptions.
