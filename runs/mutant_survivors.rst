Surviving mutants
=================

The mutant check of the sign-off command keeps a mutant as a survivor when no
bench run fails on it and no proof within about a minute shows that it changes
no output. The proof starts from zeros with unconstrained inputs, so it cannot
use the input rules of the interface (transmit samples at least 7 cycles
apart) or the fact that the tone fields are undefined while ``out_valid`` is
0. Each survivor below was either answered with new stimulus in
``model/make_cases.py`` or shown from the RTL to change no defined output.

A caught mutant was applied by hand to a copy of the RTL, and the named case
fails on that copy, while every case passes on the RTL as written. An
equivalent mutant was also applied by hand, and every case passes on it, as
the argument predicts.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Mutant
     - Change
     - Result
   * - ``coupling_bank.sv:248`` in ``g_slice[1]``
     - ``head_kind == KIND_READ`` stuck at 1 in ``answer``
     - Caught by ``workload``. Every entry that the term 1 bank completes
       then answers the AXI side, so a coupling read queued behind an LMS
       step returns the old lane of that step. The case now reads lanes during
       each listen burst, and every other burst starts on an odd cycle, so the
       reads meet the tone slots in all four phases.
   * - ``spectrum_bank.sv:38`` in ``g_slice[2]``
     - reset held asserted for ``collector[3]``, which is cleared in every
       cycle that does not write it
     - Equivalent. Lane 3 is written by output 8a + 6 and read with output
       8a + 7. Term 2 is the last term, and its outputs leave the transform
       during the flush, which advances it in every cycle, so the two
       outputs are always in consecutive cycles.
   * - ``offset_oscillator.sv:100``
     - ``held_i[5]`` inverted in every cycle without ``stage_valid``
     - Equivalent. ``held_i`` is read at ``multiply_done``, exactly 7 cycles
       after it is loaded, and the 6 cycles in between invert bit 5 an even
       number of times. Only a sample less than 7 cycles after the previous
       one would change the result, and the interface does not allow it.
   * - ``term_expander.sv:210``
     - ``clamped_q[0]`` loaded in every cycle instead of in step 3
     - Caught by ``r5_sifs``. The flag is read after step 8, when it holds the
       I clamp of term 2, so a Q clamp of term 0 alone is lost and LMS adapts.
       The case now lowers the term 0 shift in the gap between the packets,
       and one sample of a listen window clamps only in Q.
   * - ``tone_equalizer.sv:153``
     - ``cancel_pipe[3]`` keeps its value through a core reset
     - Equivalent. The stale bit travels in a slot whose ``valid_pipe`` bit
       was reset, so it only reaches ``error_i``, ``error_q`` and
       ``out_cancelled`` while ``out_valid`` is 0. LMS reads the error only
       for LMS tones.
   * - ``halfband_decimator.sv:147`` in ``g_history[1]``
     - ``e_new_run`` stuck at 0 in ``chain_clear``
     - Caught by ``r5_sifs``. A listen window now begins with the first
       sample of the second packet, while the delay line of term 1 still
       holds the end of the first packet.
   * - ``tone_equalizer.sv:159``
     - ``index_pipe[3]`` keeps its value through a core reset (the reset
       write also fires in normal operation, but the shift write overrides it)
     - Equivalent. As for ``cancel_pipe``, the stale index only reaches
       ``out_index`` while ``out_valid`` is 0, and ``step_index`` is read
       only with ``step_valid``.
   * - ``phase_generator.sv:48``
     - ``theta`` loaded in every cycle
     - Equivalent. ``theta`` is computed from ``tone_index`` and
       ``tone_frac``, which change only with ``valid``, so each extra load
       repeats the value it holds. This mutant came from the draw before
       the tone pipeline gained its register stages and is no longer drawn.
   * - ``coupling_bank.sv:133`` in ``g_slice[0]``
     - ``slot_free`` inverted in ``write_back``
     - Caught by ``workload``, ``core_reset``, ``r1_lanes``, ``r3_silence``
       and ``offset_phase``. A dirty buffer waits for the next tone read and
       is written over that tone's word. This mutant also came from the
       earlier draw and is no longer drawn.

Release 1.1
-----------

The draw on the RTL with the term switch left the same four survivors (the
collector reset of ``spectrum_bank.sv`` is now line 38), with 28 of 30
mutants caught and 18 of 20 control mutants caught. It drew no mutant in
the switch's own logic, so seven were applied by hand to copies of the RTL:
the switch ignored, TERM_OFF kept through the AXI reset, the write strobes
ignored, the bit taken one cycle late, only the I part zeroed, two bits
swapped, and reads of TERM_OFF returning 0. The bench case ``term_off``
fails on each, and on the one-cycle-late copy at exactly the first tone
that the switch should have changed.


Release 2.1
-----------

The draw on the RTL with the history guard, in the sign-off run of revision
A at commit ``0e8e541`` before the case below was extended, caught 28 of 30
mutants and 18 of 20 control mutants, and left four survivors:

* ``offset_oscillator.sv:100``, ``held_i[5]`` inverted, the equivalent
  mutant above;
* ``tone_equalizer.sv:154`` (a lost reset of ``cancel_pipe``) and
  ``tone_equalizer.sv:160`` (the reset write of ``index_pipe`` firing in
  normal operation), the two equivalent ``tone_equalizer`` mutants above,
  one line further down since LMS_HOLD;
* ``history_guard.sv:112``, ``loading_half`` stuck at 1. Every entry read
  back from the stash is then the second of its word, so half of the held
  writes are lost and the other half written twice. The case
  ``history_overwrite`` checked only the window of the transform during
  which the writes were held, so it passed. It now starts a second symbol
  whose window holds all 314 held writes, and its burst fails on this
  mutant at its first tone.

The feed now reads term 0 last, so the argument of the ``spectrum_bank.sv``
row above (lane 3 written and read in consecutive cycles during the flush)
holds for ``g_slice[0]``, not for ``g_slice[2]``. That mutant was not drawn
again, and no run checks it in ``g_slice[2]``.

Ten faults were also planted by hand in copies of the guard and the stash
port, with the guard's assertions switched off, and run against the unit
test ``tests/unit/history``. Nine fail it. The tenth, a stash read that does
not yield to the transform's own spectrum words, passes: the stash is
empty before term 0's frame is written, so the two never meet. That rests
on the drain argument of the specification and on the test's runs, not on
a proof.


Release 2.2
-----------

The draw on the RTL of release 2.2, in the sign-off run of revision A at
commit ``987a153``, caught 29 of 30 mutants and 18 of 20 control mutants.
It proved one mutant of each draw equivalent (a constant bit of a
decimator's carry-save adder, and a core reset of ``term_sum_q``) and left
the three survivors that the table above argues equivalent:
``offset_oscillator.sv:100`` (``held_i[5]`` inverted), and
``tone_equalizer.sv:154`` and ``tone_equalizer.sv:160`` (the resets of
``cancel_pipe`` and ``index_pipe``). It drew no mutant in the history
guard.

Five faults were planted by hand in copies of the new guard and the feed
and run against the unit test ``tests/unit/history`` with three seeds each:
the held writes of a run dropped one run too early, no run ever dropped,
``>`` in place of ``>=`` against ``drain_limit``, a held write written one
address before term 0 has read it, and a flush that does not wait for the
guard to be empty. The test fails on each. A read of the stash that does
not yield to the transform's own spectrum words can no longer meet them,
because the flush that brings term 0's frame waits for an empty guard.
