Sizing of NUM_BINS
==================

The plan sets ``NUM_BINS`` after the first synthesis, within 12 to 20, to come
nearest the planned 50,000 cells. We synthesized the full RTL flat at the slow
corner with registers kept, at three values, with the synthesis script of the
flow as it stood on the first day.

.. list-table::
   :header-rows: 1

   * - NUM_BINS
     - Cells
     - Registers
     - Area (um2, with macros)
   * - 12
     - 57,983
     - 12,970
     - 28,006
   * - 16
     - 65,573
     - 14,823
     - 35,304
   * - 20
     - 73,465
     - 16,676
     - 42,613

Each group of four bins costs about 7,700 cells and 1,850 registers, mostly the
two staging words of each bin and the column's share of the scatter bus. The
rest (about 35,000 cells) is the ingress, the gather word buffer, the four
accumulate pipelines and the apply unit. No value in the allowed range reaches
50,000, and 12 comes nearest, so the tile is built with ``NUM_BINS = 12``: 12
bin buffers and 4 accumulator banks, 16 macros in all, in three columns.

The counts come from the synthesis report (``cells`` line) of runs made at
13:58 to 14:03 on the RTL of that hour; the RTL changed afterwards, so later
counts are in the table of runs.
