Kernel depth from the first synthesis
=====================================

The first full synthesis of the complete RTL (ORFS synthesis with the
settings in ``flow/config.mk``, commit 0101f46 plus the kept ``scan_en``
pad) ran at ``KERNEL_BINS`` = 32, the plan's starting value. Sign-off's
``size`` check counted the logic cells, buffers and ties aside:

.. code-block:: text

   PASS  size         2 of 2 items passed, 11 s
   figures: synth_cells=92344, logic_cells=43713, registers=5725

That is 41% over the 31,000 cells of the plan. Binning is most of the score
pipeline (nine differences against ``KERNEL_BINS`` - 1 edges each), and the
kernels and histogram scale with it too. Synthesis ran with 16, 17 and 18 bins,
each counted the same way (sign-off's count for 16, the same filter on
Yosys's statistics for 17 and 18, which gives 30,446 for 16 as well):

.. list-table::
   :header-rows: 1

   * - ``KERNEL_BINS``
     - Logic cells
     - From 31,000
   * - 32
     - 43,713
     - +12,713
   * - 18
     - 32,308
     - +1,308
   * - 17
     - 31,402
     - +402
   * - 16
     - 30,446
     - -554

So ``KERNEL_BINS`` is 17, the setting nearest 31,000. The vectors in
``tests/cases/`` were regenerated for 17 bins and all ten bench runs pass
at that depth. 17 is not a power of two, so bin numbers take 5 bits and
the top code values 17 to 31 are unused.
