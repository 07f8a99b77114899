r15: ECO 1, sixth try, rounds from the database
===============================================

Run r15 ran ``make eco1`` at commit 30a56cc and 8 threads on a copy of run
r12's build folder. Its stage brought each round's wires into the database
and routed in the next round only the nets of the last round's markers,
from a DEF of the database, with every other net held as it was:

.. code-block:: text

   Round 1: 299 nets, 5 iterations, 66 router markers
   Round 2: 57 nets, 10 iterations, 53 router markers
   Round 3: 44 nets, stopped

The first round equals the fifth try of run r14. With only the nets of the
markers free, the router had little room around the packed new cells: the
second round's violations went 257, 265, 164, 134 and down to 53 in its
tenth iteration, against 13 in the fifth try's second round, which routed
all 323 nets again. The try was stopped in its third round.

The stage now routes every round from the placed start again, with the
changed nets and the nets of all markers so far, and checks a round that
routes clean in the database with the flow's routing check. The nets of
the check's markers join the next round. The next run, r16, tries it.

Nothing else was measured. No database was written, and nothing of this
run reached the sign-off command.
