Testbench, coverage and mutants
===============================

The sign-off tool's ``bench``, ``coverage`` and ``mutants`` checks were
run at both levels with ``signoff run CONFIG --only ...`` while the
testbench grew. The slice is tested where it stands, as the four
instances of the top-level bench, and by its own bench
(tb/mlse_slice_tb.sv) as an extra bench.

First draw, commit 5985681 (ten top-level runs)
-----------------------------------------------

.. code-block:: none

   parakeet_mlse  PASS  bench    14 of 14 items passed
                  PASS  mutants  2 of 2 items passed
                  figures: bench_symbols_per_cycle=3.5 bench_cycles=4674
   mlse_slice     PASS  bench    13 of 13 items passed
                  FAIL  mutants  1 of 2 items passed
                  fail all: 83.333 % (at least 85), 25 of 30 caught

Five of the slice's survivors lay in the branch metric unit: the
saturation of a distance of 64 or more above and below the expected level,
a high bit of a level sum, and the flag that loads new taps at a block
boundary. The committed stream cases had taps near the channel and
moderate noise, so no run drove a metric into saturation. At the top, a
branch metric bit and the ``test_mode`` bypass of the control reset
synchronizer survived, since no run raised ``test_mode``.

Fix
---

Each survivor was answered with a test, and neither the design nor the
draw was changed.

- A ``stress`` stream case (channel (44, -8, -16) LSB at 10 dB, about 30%
  of the samples clipped, taps preloaded) whose generator checks that every
  block saturates at least 32 levels each way and reaches level sums of
  128 or more. It runs as ``+test=stress`` at full rate and paced.
- A ``+test=testmode`` run in which the reset pins drive the internal
  resets directly.
- The slice bench, whose back-to-back blocks with different taps catch the
  boundary flag, and eight more slice vector blocks with large taps.

Second draw, commit 9936aca (twelve top-level runs, slice bench)
----------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ``mlse_slice``
     - 29 of 30 (1 equivalent, 1 set aside)
     - 20 of 20
   * - ``parakeet_mlse``
     - 30 of 30 (1 equivalent, 1 set aside)
     - 18 of 20 (2 equivalent)

The three mutants that survive change no output, so no test can catch
them:

- ``march_c.v:29``, the ascending order of one slice engine's fifth
  element. On a fault-free memory it only reorders that engine's accesses,
  and the slice's done waits for the other engine. A memory model with a
  fault would catch it, which the bench cannot install (the March engine's
  own test in tests/control catches such orders with eleven faulty
  memories).
- ``march_c.v:64``, the memory enable kept high after the test ends. The
  engine's clock stops and the memory is switched back to the functional
  path, so only power changes.
- ``packer.v:182``, a tail store whose valid bit is not cleared once
  compared. The splicer takes a tail only when its tag equals the current
  pair number, which has moved past it, and the slice overwrites the tag
  at its next block end.

With the top-level bench alone, the slice's draw reaches 28 of 30, the
figure that binds at a release. Coverage on the slice reads 99.4% of
lines and 99.2% of branches.

Known weakness
--------------

From a random start, the immediate assertions of the RTL (for example
slice_ctrl.v:51) fire at the first clock edge, before the synchronous
reset has acted, because they are gated by the reset register itself. The
sign-off tool's bench starts from zero and its gate-level runs have no
assertions, so no check fails, but a four-state or random-start RTL run
must mask them until reset.
