NUM_BUCKETS
===========

The rule of the plan picks 128 or 256 by the slice's first cell count. The
slice was synthesized at both values, and the bench was run at both on the
RTL of commit 650b9d4.

.. list-table::
   :header-rows: 1

   * - ``NUM_BUCKETS``
     - Slice cells
     - ``egress_gbps`` (workload)
     - 92% load
   * - 256
     - 31,343
     - 400.5
     - every cell delivered
   * - 128
     - 27,880
     - 367.9
     - 315 cells not delivered

At 128 the cells queued in a full FIFO span about as many ticks as the window,
so the hold rule keeps many more of them in the top, the match has fewer
eligible heads, and slices drop cells outside the window. The requirements
say that the bucket count must not change the throughput, so we keep 256 and
accept a slice about 3,500 cells larger. Neither value reaches the estimate of
23,000 cells (see the plan, section NUM_BUCKETS).
