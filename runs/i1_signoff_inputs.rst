I1: release 1.3's sign-off inputs made by its build
===================================================

What was run on this machine in the project's checkout, with ``build``
linked to a folder that held nothing before and ``PYTHON=/usr/bin/python3``.
Steps 2 and 3 ran on the working tree that was then committed as f5484a3,
with the same files; step 1 ran again at f5484a3 with the same result.

#. ``make check-signoff-inputs``: ``signoff inputs: PASS``. ``lse`` names
   26 paths (3 under ``build/``), ``lse_clip``, ``lse_spare`` and
   ``lse_held`` 28 each (21 under ``build/``), and each path under
   ``build/`` is in make's graph of the build targets that ``make signoff``
   runs before that release's sign-off.
#. ``make build/lse_held/synth.v``, a part of ``make eco-held``: the patched
   copy under ``build/lse_held/src/`` (release 1.1's and release 1.3's
   patches on the frozen sources) and its synthesis, 1 min 50 s. The
   netlist has 55,912 cells, as in release 1.3's record row.
#. ``signoff run signoff/lse_held.toml --only
   lock,design,bench,coverage,gatesim,size,equiv -j 12``, 2 min 21 s:

   ::

      PASS  lock         1 of 1 items passed, 0 s
      ERROR equiv        0 of 1 items passed, 13 s
              error run: files.odb: there is no file build/lse_held/6_final.odb
      PASS  size         2 of 2 items passed, 13 s
      PASS  design       14 of 14 items passed, 17 s
      PASS  bench        16 of 16 items passed, 92 s
      PASS  coverage     3 of 3 items passed, 99 s
      ERROR gatesim      12 of 13 items passed, 139 s
              error final/build: files.odb: there is no file build/lse_held/6_final.odb
      figures: bench_cycles_per_pixel=16 bench_drain_latency_cycles=8 synth_cells=55912

The design's files, bench, model and synthesis netlist are found and their
checks pass: design 14 of 14, bench 16 of 16 (16 cycles per pixel, drain
latency 8), coverage 3 of 3, size 2 of 2, and gatesim's twelve runs on the
synthesis netlist. ``equiv`` and gatesim's run on the final netlist need
release 1.3's final database, which this run did not build: it rests on
releases 1.0 to 1.2 and takes the whole rebuild. ``power`` and ``ir`` need
it too and were not run.

Not run here: the whole ``make signoff`` from an empty build folder. Run I2
(run record I2) ran it at 7949500, after f5484a3, and it exited 0 with
SIGNOFF PASS for the four releases.
