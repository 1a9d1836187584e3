bench_mutants_01: bench and mutants on both levels
==================================================

The sign-off command's bench and mutant checks were run on both levels with
the twelve bench runs of commit a5b9dba (``make bench-part bench-top``). Both
checks pass. The bench takes 7.4 s of simulation for the twelve runs.

The first mutant run of the top, on the eleven runs of commit 618e271,
caught 24 of 30 drawn mutants against a bar of 26. Two survivors were in the
partition's second PRB store, which no run reached because no carrier was
wider than 256 PRBs, and one needed a UE number of 128 or more. The run
``wide`` (a 512-PRB carrier, users on both PRB stores, UE numbers 128 to
255, the east held off while pass-1 beats are in the partitions) was added,
and ``reset_tim`` and ``saturate`` were extended.

The following table gives the figures before and after.

=================  ==========  ==========  =====
Level, draw        618e271     a5b9dba     Bar
=================  ==========  ==========  =====
tfo_top, all       24 of 30    27 of 30    26
tfo_top, control   19 of 20    19 of 20    14
tfo_part, all      not run     27 of 30    26
tfo_part, control  not run     17 of 20    14
=================  ==========  ==========  =====

The survivors of the top's draw were each simulated by hand, with the mutant
switched on in the command's mutated netlist, over all twelve runs. Every run
passed, for these reasons.

- Survivor 20 (``u_prb_store.landing`` inverted) reloads the PRB-store read
  register in cycles where nothing else has used the SRAM since its read, so
  it holds the same word.
- Survivor 97 (the PRB store also written at ``l1``) writes a word that the
  next slot's ``l0`` write always replaces before it is read.
- Survivor 27 (bit 0 of a gain constant) adds one to a sum that is always
  even before a rounding shift of 17, so no output changes.
- Survivor 23 (the tim reset synchronizer's output not reset) delays the tim
  reset by one tim edge. At the ports this decides only whether a strobe two
  tim edges before the reset is counted, which the interface leaves open.

The partition's draw leaves six survivors (14, 16, 25, 90, 92 and 98) in the
correlator's inter-symbol path and the rotator's gain terms. They have not
yet been given a better test, and are listed here as open.
