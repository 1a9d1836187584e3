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

=================  ==========  ==========  ==================  =====
Level, draw        618e271     a5b9dba     wide extended       Bar
=================  ==========  ==========  ==================  =====
tfo_top, all       24 of 30    27 of 30    27 of 30            26
tfo_top, control   19 of 20    19 of 20    19 of 20            14
tfo_part, all      not run     27 of 30    29 of 30            26
tfo_part, control  not run     17 of 20    18 of 20            14
=================  ==========  ==========  ==================  =====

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

The partition's draw left six survivors (14, 16, 25, 90, 92 and 98) in the
correlator's inter-symbol path and the rotator's gain terms. Three slots were
appended to the run ``wide``: one sets the magnitude floor between the right
and the fourfold inter-symbol magnitude of two users (survivor 25 scales that
magnitude only), and places REs on exact ties of the gain rounding outside
every user (survivor 16); two more hold the east off for 1,500 cycles so that
the next pass 1 is frozen inside its inter-symbol bursts (survivor 90). The
partition's draw then catches 29 of 30 and 18 of 20.

The three survivors left were written into a copy of the RTL by hand, with a
counter where each takes effect, and all twelve runs passed with each one.

- Survivor 14 (``u_corr.fresh``) acts only when an ``h = 1`` beat arrives
  without the ``h = 0`` beat of its subcarrier after a reset; the top always
  sends both in order, and the counter read 0 in every run.
- Survivor 92 (``xp_shift`` loaded while frozen) loads the same value that
  the next advance would, because all four products of a burst share one
  shift and bursts are at least 24 beats apart.
- Survivor 98 (``xp_valid`` without reset) is cleared within the partition's
  reset of 16 cycles or more, since the top forces ``re_adv`` to 1 from the
  first reset cycle; a core reset swept over nine offsets in pass 1 passed.

These depend on the top's beat order and reset sequence, and are listed as a
weakness of the partition's own testing: at its ports alone they would show.
