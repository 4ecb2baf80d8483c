Scoreboard depth against the cell count
=======================================

The scoreboard depth is chosen within 32 to 80 to come nearest 50,000 placed cells. The RTL at 64 word
lines was synthesized again at both ends of the range, with the same script and constraints, and the
block was placed at 64.

.. list-table::
   :header-rows: 1

   * - ``WORD_LINES``
     - Synthesized cells
     - Registers
     - Area with macros (um2)
     - Placed cells
   * - 32
     - 32,543
     - 9,920
     - 16,585.0
     - not placed
   * - 64
     - 37,456
     - 10,944
     - 17,287.6
     - 43,590
   * - 80
     - 39,880
     - 11,440
     - 17,661.1
     - not placed

Each word line costs about 150 cells and 31 registers. Placement added 16% to the synthesized count at 64
(port buffers, the ``scan_en`` tree and the repairs of timing-driven placement), which puts 80 word lines
near 46,400 placed cells before the clock tree and hold buffers. The depth of 80 comes nearest 50,000. The
figures after the clock tree were not measured, since the flow ends at placement.

The depth stays at 64. The command and release formats carry a 5-bit die
number, so the scoreboard serves at most 32 dies and 64 entries hold two
lines for each of them. A depth of 80 would add about 2,400 cells but no die,
only 16 entries for held lines after fine-verify failures. At 64 the placed
count is 43,187 before the clock tree, and the tree, hold repair and the
repairs after routing are expected to add 3,000 to 6,000 cells, which lands
within about 10% of the 50,000 of the estimate. The count after routing will
decide whether the planned size in the specification needs correcting.
