==========================================
Run 022: taking up a detailed route again
==========================================

The route stage stops after iteration 1 because the router's later
iterations outlast a working session, and the router writes nothing
before its end (runs/018). This run asked whether a route can be taken up
from a saved database in a later session, so that a route could converge
over several sessions, and whether the router's memory can be lowered. It
ran no flow stage of the block.

Taking up a route (scratch test)
================================

The platform's gcd example was built by the ORFS flow to its route, in a
scratch folder outside the project, with OpenROAD 26Q2 and four threads.
Its tree database was routed globally on M2 to M4 only, so that the
detailed router's first pass leaves markers, and that pass was saved
(``-droute_end_iter 0``: 93 markers). Each case below starts from that
saved database in a session of its own:

============================================ ===================================
Case                                         Router's markers after each
                                             iteration, or its stop
============================================ ===================================
route from the global route to iteration 8   93 / 5 / 7 / 0
(the reference)
guides cleared on every net that has wires   ``[ERROR DRT-0415] Net req_msg[0]
                                             already has routes.``
guides kept on the port nets only            the same error on the same net
wires of the port nets destroyed, guides     80 / 76 / 76 / 76
cleared on every other wired net, to
iteration 3
as above, ``-single_step_dr`` and five       0 / 0 / 0 / 0 / 0, and the port
steps of ``drt::detailed_route_step_drt``    nets left without wires
that rip up only at markers
the same with a first step that rips up      20 / 17 / 15 / 15 / 15
everything and follows the guides
the same with a first incremental step       81 / 77 / 77 / 76 / 76
============================================ ===================================

A net that has wires on a port stops the router (DRT-0415), with or
without guides. Where the wires are kept and the guides cleared, the
router's repair stalls: from 93 markers it stops at 76, or at 15 when the
first step rips up everything, while a route from the guides reaches 0 by
iteration 3. A step that rips up only at markers finds none at its start,
since the router does not check the wires that it reads, and routes
nothing. The router needs the guides to repair, and with guides on every
net it routes every net anew (runs/018), so a route cannot be taken up in
a later session with the tools installed, and the route stage must
converge within one session.

Router memory
=============

Run 020's route held 46.7 GB at its peak on a machine of 47 GB, growing
through each pass (13.4 GB at 10% of the first pass, 39.8 GB at 100%).
The first pass was started again on run 020's global route database with
glibc's ``MALLOC_ARENA_MAX=2``, to see whether the growth is the
allocator's per-thread arenas. Pin access, which took 6 minutes and 48
CPU-minutes in run 020, had not ended after 13 minutes and 76 CPU-minutes,
with 15% of the time in the kernel, so the run was stopped before its
first pass and the setting was dropped. Whether fewer router threads lower
the peak was not measured.

What was not done
=================

No database of the block was routed again, and no figure of the block
comes from this run. The scratch folder is not kept.
