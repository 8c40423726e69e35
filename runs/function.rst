Mutants and coverage
====================

We ran the sign-off checks ``mutants`` and ``coverage`` at both levels on the
eleven bench runs, sharpened the bench against what survived, and ran them
again. Each run used four threads, with at most two runs side by side. The run
folders are under ``build/fn``.

.. code-block:: sh

   signoff run signoff/rsq_top.toml --only mutants -j 4 --out build/fn/top_mut3
   signoff run signoff/rsq_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/fn/slice_ci
   signoff run signoff/rsq_top.toml --only coverage -j 4 --out build/fn/top_cov3
   signoff run signoff/rsq_top.toml --only lock,design,bench -j 4 --out build/fn/top_bench

Results
-------

The first slice run had only the workload run in the slice's bench entry.
The slice is tested where it stands in the top's bench, so its entry now lists
the same eleven runs as the top's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rsq_slice`` before
     - ``rsq_slice`` after
     - ``rsq_top`` before
     - ``rsq_top`` after
   * - Mutants, all (bar 26 of 30)
     - 16 of 30
     - 28 of 30
     - 21 of 30
     - 24 of 30
   * - Mutants, control (bar 14 of 20)
     - 17 of 20
     - 20 of 20
     - 12 of 20
     - 17 of 20
   * - Lines (bar 90%)
     - 96.2% (431 of 448)
     - 100% (446 of 446)
     - 99.5% (1093 of 1099)
     - 99.6% (1093 of 1097)
   * - Branches (bar 90%)
     - 94.4% (168 of 178)
     - 100% (175 of 175)
     - 98.6% (428 of 434)
     - 99.1% (427 of 431)
   * - Mutants, wall time
     - 459 s
     - 311 s alone, 378 s in the combined run
     - 1275 s
     - 920 to 949 s
   * - Coverage, wall time
     - 101 s
     - 95 s alone, 186 s in the combined run
     - 90 s
     - 118 s

The figures after the change leave out the three points that the two
exclusions below name. Without them the slice reads 99.6% of lines and 98.9%
of branches. The new stimulus changed nothing at the top, whose figures were
the same before and after. The bench runs take 17.8 s together under
sign-off's Verilator build (the sum of the eleven run times), against the bench
check's 40 s.

Verdict lines of the last runs::

   rsq_slice  PASS  mutants      2 of 2 items passed, 378 s
   rsq_slice  PASS  coverage     5 of 5 items passed, 186 s
   rsq_slice  SIGNOFF PARTIAL rsq_slice (not signed off): 5 passed
   rsq_top    OPEN  mutants      2 of 3 items passed, 944 s
                    fail all: 80 % (at least 85), 24 of 30 caught
   rsq_top    PASS  coverage     5 of 5 items passed, 115 s
   rsq_top    PASS  bench        15 of 15 items passed, 78 s
   rsq_top    SIGNOFF PARTIAL rsq_top (not signed off): 3 passed

The input FIFO is kept out of the top's draw
--------------------------------------------

The first top run failed before any mutant was tried::

   error run: with no mutant on, run test=workload,seed=1 of rsq_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL (25 errors)

No cell left any port, and the safe time stopped. We flattened the top with the
check's own Yosys script and traced it in the bench. Links 1 to 3 of every
group took the time zero, because ``header_select`` in ``rsq_in_fifo`` read all
zeros for them. Yosys writes that module's part-select writes with a variable
base (``header_select``, ``busy_clear``) as a select with a negative start,
such as ``a[$signed(-{refresh_link, 4'h0}) +: 64]``, and Verilator reads such a
select as zero. Only ``rsq_in_fifo`` has this form. It now stands under
``[[mutants.keep]]`` in the top's configuration, so it is simulated as written
and no mutant is drawn inside it. The RTL simulates correctly as written.

Tests added
-----------

- Every run compares ``SLICE_ECC_SINGLE``, ``SLICE_ECC_DOUBLE`` and
  ``SLICE_OVERRUNS`` of every slice with the errors injected and the overruns
  caused, so a spurious count fails any run.
- The second half of each cell repeats the header word (timestamp and
  destination), and the double-error cell must leave with exactly
  ``data[1:0]`` inverted.
- Run ``drops`` injects a single and a double error on all four slices, clears
  the single counter by a write, and on slice 3 writes both control bits at
  once.
- Run ``links`` leaves 10% of the bus cycles without a beat, with a first half
  or an idle word of a time 2000 ahead on the other lines. It also checks that
  ``SLICE_STATUS`` of every slice shows R at the safe time while the slice holds
  only a cell ahead of it.
- Run ``ready`` holds each port low in turn instead of a random one.
- Run ``reset_min`` asserts both resets in each cycle of a write, the register
  port's a little after the core's, and expects ``TOP_LINK_EN`` at zero. It
  restarts with the links' first times falling with the link number and at
  random, and expects the safe time at the earliest. A restart with the
  times spread over the whole range must end in the lost-time state.
- Run ``burst`` stores three cells in every slice and releases them by one jump
  of the safe time. The trials move the first cell through every group of the
  window before and after its wrap, and the six beats of each port must move in
  six consecutive cycles.

Stored-bit faults
-----------------

The whole sign-off run signoff-1 caught 28 of the 30 mutants of the slice's
``all`` draw. Both survivors sit in the ECC path, which the bench reached only
through the register-port injection, with one error in data bits 0 and 1 of
word 0 of a cell. A real fault can flip any stored bit of any word, and several
words of one beat can be in error, so we wrote the outcome of such faults into
the interface specification (section Slices, ECC, and two rows of Requests
that meet) and made them in the bench.

The behavioural model of ``fakeram_256x128`` now holds a table of armed words
and masks, and stores every written word that has an armed value with the
armed bits inverted. It is the model that every sign-off simulation uses for
the data macros, on the RTL, on both netlists and for the mutants, so the
faults act the same way in all of them. The bench arms the faults of a cell
when its link partner sends it, and the reference model expects single errors
corrected, double errors delivered as read and every word error counted. The
drops run now adds three steps on every port:

- 64 cells with a single error in every word of both halves, at data bit
  (n + 8w) mod 64 of word w in cell n, so every word takes each of its 64 data
  bits once. They go eight at a time, so that at most about 120 errors wait,
  and both counters must match the model exactly.
- Four cells with double errors in seven words of each half and two with
  single and double errors in one beat, again counted exactly.
- A burst of 32 cells with every word in error, released from one bucket on
  ports 0 to 2, single errors on ports 0 and 2 and double errors on port 1.
  The counter must read at least 255 plus the 64 beats and less than the
  errors, and port 2, which clears its counter after its last beat, must count
  between 1 and 255 waiting errors after the clear.

The drops run prints the burst counts, the same on the RTL and on both
netlists::

   stored-fault burst: SLICE_ECC_SINGLE 0 reads 319 of 512 single errors
   stored-fault burst: SLICE_ECC_DOUBLE 1 reads 319 of 448 double errors
   stored-fault burst: SLICE_ECC_SINGLE 2 reads 227 after a clearing write

The runs, each at three threads, with their folders under ``build``:

.. code-block:: sh

   make test
   make tb-case-selftest
   signoff run signoff/rsq_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out build/slice_mutants
   signoff run signoff/rsq_top.toml --only lock,design,bench -j 3 --out build/top_bench
   signoff run signoff/rsq_slice.toml --only gatesim -j 3 --out build/slice_gatesim
   signoff run signoff/rsq_top.toml --only coverage -j 3 --out build/top_coverage
   signoff run signoff/rsq_top.toml --only mutants -j 3 --out build/top_mutants

The gate-level run used copies of signoff-1's synthesized netlist and routed
database of the slice (the same files by their SHA-256 sums as in that run's
report), since this work built no layout. At the top the saturation is now
reached as well. The top's coverage reads 99.6% of lines (1114 of 1118) and
99.1% of branches (431 of 435) without the exclusion, with the same four
points left as listed in section Not covered. The top's mutants are unchanged,
24 of 30 in the ``all`` draw and 17 of 20 in ``control``, with the same
survivors as below, none of them in the ECC path.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rsq_slice``, signoff-1
     - ``rsq_slice``, ``build/slice_mutants``
   * - Mutants, all (bar 85%)
     - 28 of 30
     - 30 of 30
   * - Mutants, control (bar 70%)
     - 20 of 20
     - 20 of 20
   * - Lines (bar 90%)
     - 100% (453 of 453)
     - 100% (453 of 453)
   * - Branches (bar 90%)
     - 100% (175 of 175), 2 points excluded
     - 100% (177 of 177)
   * - Bench runs, sum of run times
     - 12.4 s
     - 12.2 s (13.5 s in ``build/top_bench``)

Verdict lines::

   rsq_slice  PASS  bench        15 of 15 items passed, 144 s
   rsq_slice  PASS  coverage     4 of 4 items passed, 148 s
   rsq_slice  PASS  mutants      2 of 2 items passed, 277 s
   rsq_slice  PASS  gatesim      24 of 24 items passed, 286 s
   rsq_top    PASS  bench        16 of 16 items passed, 56 s
   rsq_top    PASS  coverage     4 of 4 items passed, 68 s
   rsq_top    OPEN  mutants      2 of 3 items passed, 973 s
                    fail all: 80 % (at least 85), 24 of 30 caught

``make test`` passed its twelve runs and both latency bad cases, with the drops
run at 1.2 s. ``make tb-case-selftest`` builds the bench on a patched copy of
the RTL for each bad case, and the drops run rejected both::

   bench_ecc_backlog_bit              PASS, rejected: BENCH ERROR at 19998000 ps: SLICE_ECC_DOUBLE 0 after beats with seven double errors (0x29) reads 0x0000001d, expected 0x00000045 under mask 0xffffffff
   bench_ecc_bit_uncorrected          PASS, rejected: BENCH ERROR at 19092000 ps: port 0: link 2 cell 485 data differs from what was sent

The first double errors included word 1, and the bench then failed with cells
"not outstanding": a double error leaves the signature word as read, and the
model finds a delivered cell by that word. Double errors now leave word 1
alone, so a double error in the signature word is not tested. Nor are errors in
check bits, because the check macro's word cannot be armed by its value. The
bench also relies on the payload words of one cell being different from those
of every other cell in flight, which the hash of link, serial number and index
makes true in practice but does not guarantee.

Survivors
---------

Top, draw ``all``. Three survivors change no output, but their proofs stop at
the 20 s limit on the flattened top. The same kind of mutant is proved
equivalent at the slice level, where the design is small enough.

- 1: ``'|(first_hot & order_two)'`` stuck at 0 inside its negation in
  ``found_second`` of ``u_slice2``. When that term is true, the other term of
  ``found_second`` is true as well, so ``found_second`` does not change.
- 4: bit 0 of the running ``found_low`` stuck at 0 before the OR of group 1 in
  ``u_slice1.u_free_map``. Yosys selects that OR only when group 0 has no free
  slot, and then the running value is zero.
- 17: bit 10 of the difference in the late check of ``u_slice3``. Only the
  sign bit of the difference is read.

Two survivors change nothing that the ports can show.

- 5: one successor bit of ``u_slice0`` inverted on its way back into the map,
  so that it toggles every cycle. It is read only in phase 0, where the toggling
  value is always the right one.
- 25: ``we`` stuck at 1 on one data macro of group 1 in ``u_slice1``. The extra
  write lands in the slot whose second half is being read for the last time.
  The model returns the old word, and the slot is written again before it is
  next read.

One survivor changes only a priority.

- 6: in ``rsq_steer``, pairing 17 counts as moving a link's oldest cell when
  FIFO 2 has one for port 1 that it does not request. Every pairing chosen is
  still a largest match, so the only effect is which oldest cell goes first in
  a slot, which the specification leaves free.

Top, draw ``control``. Survivor 103 is the same equivalent term as survivor 1.
Survivor 91 clears the successor bit of the slot at the head of the prefetch
queue in cycles without an append, instead of with the append. That slot is
free and is cleared in the cycle before its append, and the queue runs empty
only while the slice is full, when no cell is appended. Survivor 94 leaves
``load_wait`` as it was when a safe-time load starts. It is nonzero only after
an aborted load, and then delays the load by two cycles.

Slice, draw ``all``. None are left. The whole sign-off run signoff-1 had two,
which the stored-bit faults of the drops run now catch (section Stored-bit
faults):

- 5: the correction of one data bit other than bit 0 of word 0 stuck off.
  Error injection reaches data bits 0 and 1 of word 0 only.
- 7: bit 2 of the double-error backlog stuck at 0. The backlog fills only when
  one beat brings several word errors of a kind, which injection cannot make.

The top's ``all`` draw stays under its bar at 24 of 30, and it stands in
``signoff/pending`` under ``rsq_top:mutants:all``. We tried ``patience = 4`` in
a scratch configuration, and the proof limit stayed at 20 s of CPU time.

Not covered
-----------

One point cannot be reached, and it has an exclusion at both levels with its
reason: the ``behind`` arm of the bucket search (R is never past the local
safe time outside a flush). The saturation of the ECC backlog had one too,
while injection brought one error of a kind per beat. The drops run now fills
the backlog, so that exclusion is gone at both levels and in the ECO
revision's configuration. The top still leaves four points uncovered:

- the saturation of the top drop counters in ``rsq_regs``, which takes 2^32
  drops;
- the ``scan_mode`` arm of ``rsq_reset_sync``, since ``scan_mode`` is held low
  in functional operation and the bench ties it low;
- a ``cond_then`` on the rebasing line of ``rsq_tracker``, which holds two
  conditions. The report does not say which one it means, so it has no
  exclusion;
- the abort of a safe-time load in ``rsq_tracker``, which needs an enable to
  drop within the few cycles of a load.

What was not run
----------------

Gate-level simulation was not run in the first round, nor any check after
``bench`` at either level apart from the two above. ``make test`` builds the
same bench with Verilator and passes all eleven runs.

With the stored-bit faults, the slice's gate-level simulation ran on
signoff-1's netlists, but the top's did not, and no check after ``bench`` ran
at either level apart from those listed in section Stored-bit faults. The ECO
revision's bench carries the same drops run, and ``make test-eco`` passes its
thirteen runs on the patched sources. Its sign-off was not run again, although
its configuration lost the same exclusion.
