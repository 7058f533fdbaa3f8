Top placement: port buffers without rows
========================================

The top was placed with the centre band widened from 240 to 360 um and
the bank pin channels from 60 to 80 um, after the trial global route's
overflow in the centre band and at the bank 1 and 2 channel ends. The
engine abstract came from the engine placement of the same session
(``fbc_engine_first_route.rst``). Detailed placement stopped:

.. code-block:: text

    floorplan: die 4723.68 x 2952.18 um, aspect 1.600
    floorplan: spine 2327.84 x 2345.52 um, centre band 360.00 um, bank stack 812.78 to 2318.10 um
    [INFO DPL-0035]  input12619
    [INFO DPL-0035]  input12620
    [ERROR DPL-0036] Detailed placement failed.

The clock pin was placed at the middle of the south edge, which is the
20 um gap between the reference and synthesis delay-line memories, and
the pin placer put ``rst_n`` beside it. The rows in that gap are cut, so
the nearest row was 94 um away, beyond the legalizer's reach. The clock
pin now goes 20 um east of the delay lines and the reset, scan and test
pins stay west of them.
