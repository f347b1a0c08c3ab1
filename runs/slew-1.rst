slew-1: the read enable of error SRAM 3 over its slew limit
===========================================================

With the west and east SRAMs moved in (:doc:`antenna-1`), we ran sign-off on
the new top without its DRC and LVS, at ``65f2836``. The electrical check
failed at one pin in every mode and corner:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst
             u_error_memory.g_sram[3].u_sram.u_macro/A_REN 0.643 ns (at most 0.5952)
           fail slew/func/fast_1p32V_m40C: 1 pins over; worst
             u_error_memory.g_sram[3].u_sram.u_macro/A_REN 0.4521 ns (at most 0.38)

A clean ``make signoff`` of ``65f2836`` had been started alongside it, and we
stopped it during the partition's sign-off.

Cause
-----

The pin's net starts at ``load_slew7871``, a ``sg13g2_buf_16`` at the west end
of SRAM 3, and runs over the SRAM to ``A_REN`` in the middle of its north
edge and on to a repair inverter at its east end, about 1.5 mm of Metal4 and
Metal5. The flow knew. On the global routes after its last repair the pin
read 0.795 ns at the slow corner (0.711 ns at the fast one), and repair only
warned, since it holds a driver to its own limits:

.. code-block:: text

   [WARNING RSZ-9973] Switching neighbours could put 2 input(s) of blocks over their limit
   of slew: u_error_memory.g_sram\[3\].u_sram.u_macro/A_REN has 0.341, where repairs aim
   under 0.228. A stronger driver or a buffer near the pin cures it.

The same estimate also had ``A_ADDR[7]`` and ``A_ADDR[5]`` of that SRAM over
the fast corner's 0.38 ns. The layouts of release 1.0 had the same kind of
net. Extraction put them under the limit there, by chance of the route.

Fix
---

After the last repair at global route, ``flow/scripts/post_global_route.tcl``
reads the slew violators on the routed nets. Each SRAM input among them gets
a ``sg13g2_buf_4`` beside the pin (``flow/scripts/sram_pin_buffers.tcl``),
then repair runs again and the new nets are routed. This repeats up to
three times, and the stage stops if any SRAM input is still over. The check
reads only routed nets, because a net that repair has just changed has no
global route yet and reads as if it had no wire. The first version of the
step missed ``A_REN`` that way, and its guard stopped the stage.

Result
------

On this top the step placed three buffers (``A_REN``, ``A_ADDR[7]``,
``A_ADDR[5]`` of SRAM 3), and the route guard and sign-off's checks without
DRC and LVS then passed:

.. list-table::
   :header-rows: 1

   * - Top
     - ``A_REN`` slew, slow / fast ns
     - Electrical
     - Setup / hold ns
   * - ``65f2836``
     - 0.643 / 0.452
     - 13 of 19
     - +1.524 / +0.058
   * - with the SRAM pin buffers
     - under the limits
     - 19 of 19
     - +1.532 / +0.057
