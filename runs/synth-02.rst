synth-02: size by unit
======================

Run synth-02 synthesized ``fcls_core`` at commit 4b6a5be with the hierarchy kept (Yosys with
``read_slang --keep-hierarchy``, generic synthesis, flip-flop mapping and ABC's default mapping on the slow
Liberty), to see where the cells go. It is not the flow's synthesis: the flow flattens the design and maps
for delay with buffering and sizing, which gave 61,214 logic cells in trial-07 against 48,640 cells here.
The shares between units are what this run decided, and it was not placed.

.. list-table:: Largest units (synth-02)
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - lookup, without its eight banks
     - 23,157
     - 3,212
   * - labeler, 64 labels
     - 12,639
     - 1,925
   * - cluster table
     - 2,473
     - 521
   * - admission
     - 1,168
     - 219
   * - BIST controller
     - 916
     - 397
   * - each receiver with its FIFO and synchronizers
     - about 760
     - 310
   * - each row buffer bank
     - 262
     - 62

The lookup and the labeler hold 73% of the cells. The lookup's share comes from a neighbour test for each
of its 38 label candidates (six window words and 32 eviction-buffer entries) and from the pipeline
registers that hold the window words in every stage; the labeler's from a comparator per label on the
parent and a completion test per label. The full list is in synth-02/units.txt.
