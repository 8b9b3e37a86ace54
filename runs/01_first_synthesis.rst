================================
Run 01: first synthesis count
================================

The whole RTL was synthesized once to count cells before the outline was fixed. The count
was made with Yosys (``read_slang`` of every file in ``rtl/``, ``synth``, ``dfflibmap`` and
``abc`` against the slow Liberty, ``stat -liberty``), not with the flow's own script, on the
RTL as it stood after the first integration.

::

   === aru ===
       51208 8.97E+05 cells
      Chip area for module '\aru': 896822.614800

The figure is 55% above the estimate of 33,000 cells in the specification. The unit counts
from the same kind of synthesis were 11,131 for the front-end and merge, 15,143 for the
centroid unit (7,579 of them in the sorted list of 32 entries), 3,821 for voting, 16,458 for
the fit and 3,617 for the top-level control.

``MAX_STARS`` moves only the sorted list, the fit's owner table and a few counters, about
230 cells a star in the centroid unit. At 24 it would save about 2,500 cells, still far from
33,000, while the worst-case registration at N = 24 (22,878 cycles with the later fit and merge)
exceeds its bound of 22,500. ``MAX_STARS`` therefore stays 32, and the outline is sized from
the scan-replaced netlist (run 02).

Not checked here: timing. The flow's own synthesis gives a different count (run 02).
