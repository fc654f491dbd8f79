Spine clock of release 2.0
==========================

Release 1.3 kept release 1.2's trees, with the spine's mean register
arrival up to 6.5 ps behind two partitions at FF (runs/r31_spine_clock_at_ff).
Release 2.0 builds both levels' trees again, and the spine was to come
within 5 ps of each partition at SS and at FF, with the taps within 15 ps.
It does not: the partitions' registers come earlier than before, and the
top's tree stage can only make its spine later.

What changed
------------

The H-tree plan and the spine's tree settings are release 1.2's. The
partition's tree is built the same way, but on a placement that the
crosstalk-counted repairs changed (482 buffers at placement, other sizes).
Its registers' mean latency from the clock pin, which the hand-off states
and the top's tree stage balances to, fell from 255.4 to 235.6 ps at SS and
from 139.0 to 128.2 ps at FF (``prf_part_slow_clock.txt`` and
``prf_part_fast_clock.txt`` of the release partition's views). The top's
tree stage then read its spine 15.3 ps behind the partitions at SS and
11.4 ps at FF without delays, behind both its targets (-2 ps at SS and
-4 ps at FF), so it built no delay. Earlier layouts of this release read
14 to 24 ps at SS.

An earlier round built the partition's tree with crosstalk counted. Its
leaves aimed at sharper edges (33.1 against 37.5 ps), and the registers came
76 ps earlier at SS (176.4 ps), 84 ps ahead of the spine. Both levels now
build and balance their trees on plain timing (runs/r35_crosstalk_closure,
round 3).

Attempts
--------

Delay at the partition's clock pin, which moves every register and register
file of the partition alike and keeps the taps where they are. Measured in
the partition's tree stage on the placement estimates of an earlier
partition layout of this release (runs/r35_crosstalk_closure, round 4):

.. list-table::
   :header-rows: 1

   * - Cell at the pin
     - Register mean at SS, ps
     - At FF, ps
   * - none
     - 240.1
     - 131.2
   * - BUFx4
     - 279.6
     - 150.3
   * - BUFx16f
     - 274.3
     - 148.1

One cell's step (34 to 40 ps at SS) is more than twice the 15 ps that the
spine lacked at SS, and the pin's net drives the whole tree, so no smaller
step exists there. Neither was kept. With BUFx16f the top would have had to
add one of its own delays after the spine's tap (19.8 ps at SS and 10.8 ps
at FF on this layout) to come back within 5 ps at both corners; that
combination was not laid out.

Result
------

Flat timing over both levels (``make flat-timing`` on sign-off's
extraction of the release layouts), ``func``, mean register arrival in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - Spine (the top's registers)
     - 440.0
     - 259.2
   * - ``u_part0`` to ``u_part3``
     - 421.3 to 424.8
     - 246.5 to 249.8
   * - Spine behind the partitions
     - 15.2 to 18.7
     - 9.4 to 12.7

The taps lie within 6.0 ps at SS and 3.3 ps at FF, insertion is 452.6 ps
at SS, and skew 99.9 ps at SS and 45.0 ps at FF against the limit of
100 ps. The spine target stays open, in signoff/pending.

Not tried
---------

- A faster spine tree (stronger upper levels, or their nets on wider or
  higher metal), which runs/r31_spine_clock_at_ff names as the cure of its
  share of wire.
- The BUFx16f at the partition's pin together with one spine delay.
