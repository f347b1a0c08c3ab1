portbuf-1: port buffers through global placement, with the partition's views changed
=====================================================================================

In an earlier trial the partition's timing views were changed in their fifth
digit and the top's flow run again. The top then came out with ``dmp_ready``
on logic and no port buffer, which sign-off's electrical check failed. The
signed-off top of :doc:`signoff-3` had the same weakness in a milder form:
``dmp_ready`` drove a single ``sg13g2_inv_8``, which sign-off accepted.

Cause
-----

We listed, after each step, every signal port whose net does not meet exactly
one buffer. The flow's ``buffer_ports`` did buffer ``dmp_ready``; the port
was already on an inverter after global placement (``3_3_place_gp``). The
timing-driven placement runs the design repair and keeps what it changes.
It had pulled the port's buffer towards its loads, which lie far from the
east edge, and then buffered the stretched net from the port with an
inverter pair (``rebuffer3459``), so the port met an inverter rather than its
buffer. Setting the buffers ``dont_touch`` alone gave the same result, since
the repair buffers the net in front of the buffer.

Fix
---

Commit ``4e91d5c`` buffers the ports in a hook ahead of global placement
(``flow/scripts/port_buffers.tcl``), with the flow's own port buffering off
(``DONT_BUFFER_PORTS``). Each buffer is placed on its pin, fixed and
``dont_touch`` until global placement ends, and then released
(``flow/scripts/post_global_place.tcl``) to be legalized and sized. Commit
``4c20843`` removes synthesis buffers first, as the flow's step did, so the
partition's scan outputs, tied off until the chains are stitched, stay
unbuffered there. Without it they got a second driver, which sign-off's
structure check failed.

The trial again
---------------

The flow of ``4c20843`` built the partition, and every number in the value
tables of its three timing views was then raised by 0.003% (16,510 lines of
each file changed, most of them in the fifth digit). The top was built again
from its floorplan on those views, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Top layout
     - Views
     - Ports with their own buffer, after global route and routing
   * - signoff-3 (``742275e``)
     - as built
     - 600 of 601; ``dmp_ready`` on ``sg13g2_inv_8``
   * - ``742275e`` flow
     - changed
     - 600 of 601; ``dmp_ready`` on ``sg13g2_inv_8``
   * - ``4e91d5c`` flow
     - changed (same partition as above)
     - 601 of 601
   * - ``4c20843`` flow
     - changed
     - 601 of 601
   * - ``4c20843`` flow, 8 threads (working tree)
     - as built
     - 601 of 601

The hook's log line of the last trial::

   port buffers: 597 held, none at clk, ring_clk, scan_in[0], scan_in[1], scan_out[0], scan_out[1]

The clocks get their buffers from the clock tree, and the scan ports from the
chain stitching after placement. In the partition, hold repair later puts a
delay buffer (``sg13g2_dlygate4sd*``) between some inputs and their buffer;
the port then still meets exactly one buffering cell, which sign-off's
electrical check accepts. ``test_mode`` in the partition has no load.

Not done: the count is by a probe script outside the project, run on the
databases of each stage; sign-off's electrical check ran on the working
tree's layout of ``4c20843`` (19 of 19 items passed at both levels), not on
the trial's perturbed layout.
