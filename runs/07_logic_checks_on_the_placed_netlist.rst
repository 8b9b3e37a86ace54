==============================================
Run 07: logic checks on the placed netlist
==============================================

The sign-off checks that need no routing were run on the synthesized netlist and the placed
database of run 06, with a copy of ``signoff/aru.toml`` whose ``[files]`` point at that run
(``--only size,structure,crossings`` and ``--only gatesim``).

The first pass found two kinds of open items. Five AHB inputs are never read: ``htrans[0]``,
because sequential and non-sequential transfers are served alike, and ``hwdata[31:28]``,
because no register has writable bits there. They are listed under ``[[allow]]`` with that
reason. The 400 crossings between the clocks had no entries yet. The drafts were checked
against the RTL and entered with their schemes: the handshake and status levels as
synchronizers, the core reset as a reset crossing, and the configuration snapshot, the
status snapshot and the spot-list read as data qualified by the synchronized handshakes.

::

   PASS  size         2 of 2 items passed, 10 s
           pass cells: 60624 cells (at most 99000), buffers and ties aside; 66000 planned
   PASS  structure    7 of 7 items passed, 19 s
   PASS  crossings    8 of 8 items passed, 39 s
           pass unlisted/func: 0 crossings with no [[crossing]] entry
   PASS  gatesim
           pass final/test=workload: passes from seed1, seed2, seed3, ones

Every bench run passed on the synthesized and on the placed netlist from three random
starts and from all ones. Not run here: equivalence, which needs the final netlist after
routing, and the shift mode's crossings, which the command does not search.
