Mutants and coverage
====================

The mutant check draws 30 mutants over all modules and 20 more in control logic, and a mutant is caught when some bench run fails or hangs on it. A survivor gets a better test, or a written argument when it changes nothing at the ports.

Neighbor store rebuild and new tests
------------------------------------

``signoff run signoff/jird_mvre.toml --only lock,design,bench,coverage,mutants -j 4`` on commit 85b092f, with the left column and above-left stores in their own modules, left three survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 362 s
           note: survivor 5 (all): rtl/merge_cost.sv:133: merge_cost.count[0] stuck at 1 in 'count - {2'b0, pop}', in the logic of merge_cost.record_accept (Yosys's $sub, pin A, bit 0 of 3)
           note: survivor 26 (all): rtl/above_left_store.sv:114: bit 3 of a constant inverted in 'DIAGONAL > diagonal_corner', in the logic of neighbor_store.above_left_store.g_entry[23].g_used.column_coded (Yosys's $gt, pin A, bit 3 of 6)
           note: survivor 94 (control): rtl/above_left_store.sv:117: 'write & covered' stuck at 1 in 'loading | (write & covered)', in the logic of neighbor_store.above_left_store.g_entry[17].g_used.entry_write

Survivors 26 and 94 sit in entries 23 and 17 of the above-left store. Entry 17 is written in every cycle from the write bus, so its motion is lost after the next write-back beat. Entry 23 codes a position on a write-back's bottom row by its column when the corner lies on diagonals 24 to 30, so B2 on that row is read from the wrong row. Both were missed for the same reason. The random partitions never split a side of 8 samples, so every CU starts at an even position in 4-sample units. B2 of a CU at (``x``, ``y``) lies on diagonal ``x`` - ``y``, so no odd diagonal was ever read.

The directed run now has the case ``B2 on every diagonal of the above-left store``. In each group, an inter CU W of 8 x 4 samples has an intra CU of 4 x 4 to its right. Below them, an intra CU of 4 x 4 and an inter CU R of 8 x 4 start one column later, so R starts one column into W and reaches one column past it. B2 of R is then on W's bottom row but not its corner, and R's A1 and B1 are intra, so B2 must enter R's merge list. Ten such groups fill a CTU row, and six CTUs cover diagonals -30 to 29 from bottom rows. The same layouts transposed cover diagonals -29 to 30 from right columns. The top-row CUs of the second CTU row read B2 from the above row loaded at CTU start, and the right-hand CTU of each transposed pair reads it from the left CTU's copied column. Every read request of the case asks for the whole list, and R's requests wait for the write-back of the CU before it.

Survivor 5 holds back a merge request while two merge sections wait in ``merge_cost``, so the block buffers one merge section fewer while ``rate_ready`` is low. Values and order stay the same, and only the cycles move. *Jird-MVRE interface*, section *Rate records*, now gives the buffering as a rule: starting with no rate record waiting, at least nine merge requests are accepted with ``rate_ready`` held low. The RTL takes nine, and the mutant takes eight. The directed case ``merge requests accepted with rate_ready held low`` sends 16 merge requests after a CTU start with ``rate_ready`` low, counts the requests accepted until ``cu_ready`` has stayed low for 100 cycles, and fails below nine. It checks a lower bound, so a pipeline change that adds buffering still passes it.

The same command on commit 699abf9, with both cases, gave:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  mutants      2 of 2 items passed, 293 s
   figures: bench_hypothesis_rate_pct=95.6 bench_merge_interval_cycles=3.14 bench_merge_latency_cycles=5 bench_short_cu_hypothesis_rate_pct=36.3

Each new check is seen to fail on its mutant: ``test=directed`` caught survivors 5, 26 and 94, the first through the new rate check and the other two through candidate mismatches in the B2 case.

The table adds the same command on commit 635a571, which holds the checks written for the second and third draws below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 85b092f
     - Commit 699abf9
     - Commit 635a571
   * - Mutants caught, all modules
     - 28 of 30 (one proved equivalent)
     - 30 of 30 (one proved equivalent)
     - 30 of 30 (one proved equivalent)
   * - Mutants caught, control logic
     - 19 of 20
     - 20 of 20
     - 20 of 20
   * - Lines covered
     - passed
     - 99.3% (1,820 of 1,832)
     - 99.5% (1,822 of 1,832)
   * - Branches covered
     - passed
     - 98.7% (851 of 862)
     - 98.8% (852 of 862)
   * - ``test=directed``, cycles and simulation time
     - 80,420 in 1.47 s
     - 88,681 in 1.55 s
     - 94,015 in 1.86 s
   * - ``test=reset`` (both runs), core resets and simulation time
     - 25 and 25 in 2.9 s
     - 25 and 25 in 2.1 s
     - 37 and 37 in 2.7 s
   * - All ten runs, simulation time
     - 7.3 s
     - 7.1 s
     - 8.3 s

The simulation times are the runs' own wall times, which vary with the machine's load by about as much as the new cases add. The bench figures did not change. The new cases were run on the RTL only, not on netlists, because gatesim was not run.

Second draw
-----------

``signoff run signoff/jird_mvre.toml --only mutants --seed 2 -j 4`` on commit 699abf9 drew other mutants. It caught 30 of 30 over all modules and 17 of 20 in control logic (one proved equivalent, one set aside for a RAM's idle pins), with three survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 446 s
           note: survivor 96 (control): rtl/ring_node.sv:210: 'own_state == OWN_WAIT' stuck at 1, in the logic of ring_node.answer_data
           note: survivor 97 (control): rtl/neighbor_store.sv:446: bit 1 of 'settle - 3'd1' stuck at 0, in the logic of neighbor_store.settle (Yosys's $sub, pin Y, bit 1 of 3)
           note: survivor 100 (control): rtl/collocated_store.sv:167: collocated_store.current_valid stuck at 1

Survivor 100 lets a request read the current collocated buffer before the first CTU start after a core reset. The buffer's SRAM still holds motion from before the reset, and *Jird-MVRE interface*, section *Resets*, says that no SRAM is read before it is written again. No bench run sent a merge request between a core reset and the next CTU start. The reset run now sends, after every core reset, a merge request for a 64 x 64 CU at (0, 0) and a read of its whole list. Both C0 and C1 lie in the first CTU, which has no current buffer yet, so the list must hold zero candidates only. The mutant puts the old motion in as a temporal candidate (from mutants/runs/100.log of the rerun below):

.. code-block:: text

   MISMATCH cycle 9475: candidate 000001f80001000000000000023fffb1 index 0 slot 31: k1 L0 r0 (-79,143); expected k4 L0 r0 (0,0);

Survivor 96 lets the ring node load its answer data outside the wait for the acknowledge. A core reset that arrives while a finished read's response waits for ``ring_out_ready`` then clears the data, while the error flag stays clear. The reset run now has the case ``IDENT read with its response held across a core reset``. It holds ``ring_out_ready`` low 80% of the time and starts a core reset 6 to 17 ring cycles after each of twelve IDENT reads. IDENT reads the same before and after a reset, so a response without the error flag must carry 0x4A4D5652. The mutant sends 0 or half of the value:

.. code-block:: text

   MISMATCH cycle 72856: ring read 8000 returned 00000000 around a reset, expected one of '{'h4a4d5652, 'h4a4d5652}
   MISMATCH cycle 73036: ring read 8000 returned 00005652 around a reset, expected one of '{'h4a4d5652, 'h4a4d5652}

While writing the case, a fault of the bench was found and fixed. A read whose expected value was fixed when its request arrived, but whose response a core reset overtook, had an empty list of allowed values and would have failed on correct RTL. It now accepts the value read or the reset value.

Survivor 97 changes nothing at the ports. The settle counter of ``neighbor_store`` holds requests for four cycles after a first-of-picture CTU start and after reset. The mutant counts 4, 1, 0, so it releases requests two cycles early, in the third and fourth cycles after the start. From the second cycle on, every request is held by its own unit as well. ``picture_start`` is registered, so ``merge_builder`` holds merges for 24 cycles (``refresh``), and ``amvp_builder`` holds AMVP requests for four (``settle``) and until its picture constants follow. After reset all three counters start together, and ``amvp_builder``'s reaches zero in the same cycle as the unmutated one in ``neighbor_store``. Only the first cycle after the start needs the ``neighbor_store`` counter, and the mutant still holds it. Signoff's proof did not decide the mutant within its time, and the argument needs all three units.

The same seed on commit ba8dcbc, with the two new reset checks, caught survivors 96 and 100 in ``test=reset`` and left survivor 97:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 408 s
           note: survivor 97 (control): rtl/neighbor_store.sv:446: bit 1 of 'settle - 3'd1' stuck at 0, in the logic of neighbor_store.settle (Yosys's $sub, pin Y, bit 1 of 3)

That is 30 of 30 over all modules and 19 of 20 in control logic. The default draw on commit ba8dcbc also caught 30 of 30 and 20 of 20, with the coverage of commit 635a571 in the table above.

Third draw
----------

``signoff run signoff/jird_mvre.toml --only mutants --seed 3 -j 4`` on commit 5e9e007 (the RTL and bench of ba8dcbc) left three survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 438 s
           note: survivor 2 (all): rtl/above_left_store.sv:110: neighbor_store.above_left_store.valid[26] stuck at 1 in 'valid[index] <= 1'b1;', in the logic of neighbor_store.above_left_store.valid
           note: survivor 16 (all): rtl/config_regs.sv:155: config_regs.request_synchronizer.q stuck at 0 in 'acknowledge <= 1'b0;', in the logic of config_regs.acknowledge
           note: survivor 103 (control): rtl/amvp_builder.sv:120: amvp_builder.constants_follow stuck at 1 as the condition of 'if (constants_follow) begin', in the logic of amvp_builder.later_reference

Survivor 2 keeps a valid bit of the above-left store set in every cycle in which nothing clears it. Yosys numbers the unpacked ``valid`` array from the other end, and the mutated netlist reads this bit with ``read_select[37]``, so the entry is 37 (diagonal -27), which is copied at CTU start from row 26 of the left column store. The copy is invalid only when that row's latest write did not reach the left CTU's last column. When every CU is written back, it always does, so the bench never saw the difference. The interface makes a neighbor available only once it has been written back, so a CU that mode decision leaves out of the write-back stream is a legal case. The directed case ``B2 next to CUs that were never written back`` sends the header of half a CTU as an illegal beat, which drops both of its beats. Above CTU row 1 the line buffer then holds row 15 in every column, and beside CTU 1 the left column store holds column 15 in every row. Thirty-two CUs of 4 x 8 along the top of CTU row 1 and 32 of 8 x 4 down the left of CTU 1 read B2 from every loaded and every copied entry, and each B2 must be unavailable. The mutant gives the written half's motion instead (from mutants/runs/2.log of the rerun below):

.. code-block:: text

   MISMATCH cycle 93812: candidate 00000088000100000000000fff300024 index 0 slot 17: k0 L0 r0 (36,-52); expected k1 L0 r0 (-6,-89) L1 r0 (6,89);

Survivor 16 clears the acknowledge of ``config_regs`` one cycle after each access while the request is still high, so the access repeats every other cycle until the ring node sees the acknowledge and drops the request, about 20 core cycles. A repeated read captures the register again, which changes its answer only if a status count moves in that window, and a repeated write writes the same value again. The clearest change at the ports is the copy status bit: a first-of-picture CTU start inside that window copies the pending set, and the next repetition of the write clears ``STATUS`` bit 0, where the unmutated block leaves it set. A test needs the CTU start to take effect within about 20 core cycles after the write reaches the core, which the bench can place only by the crossing latency. It is not written, and survivor 16 stays open.

Survivor 103 lets the later-reference flags of ``amvp_builder`` follow the active set at once, while the other picture constants wait until no AMVP request holds a buffer. The ahead run now has the case ``AMVP request just before a picture start that changes the later references``. Its pictures alternate between low-delay and random-access references, the last CU of each picture has intra neighbors and bi-predicted collocated blocks, so that its temporal AMVP source comes from the list that those flags select, and the hypotheses of the two CUs before it follow the next picture's start. The case passes on the RTL but does not catch the mutant. A first-of-picture CTU start takes effect only ten cycles after the last request issue and only behind every request accepted before it, which may leave every build reading the flags before they change. That has not been shown, so survivor 103 stays open too.

The same seed on commit 635a571 caught survivor 2 in ``test=directed`` and left the other two:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 424 s
           note: survivor 16 (all): rtl/config_regs.sv:155: config_regs.request_synchronizer.q stuck at 0 in 'acknowledge <= 1'b0;', in the logic of config_regs.acknowledge
           note: survivor 103 (control): rtl/amvp_builder.sv:120: amvp_builder.constants_follow stuck at 1 as the condition of 'if (constants_follow) begin', in the logic of amvp_builder.later_reference

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After (commit 635a571)
     - Open
   * - Default
     - 28 of 30, 19 of 20 (commit 85b092f)
     - 30 of 30, 20 of 20
     - none
   * - Seed 2
     - 30 of 30, 17 of 20 (commit 699abf9)
     - 30 of 30, 19 of 20
     - survivor 97, which changes nothing
   * - Seed 3
     - 28 of 30, 19 of 20 (commit 5e9e007)
     - 29 of 30, 19 of 20
     - survivors 16 and 103

Every draw passes its bars (26 of 30 and 14 of 20). Two mutants of each of the second and third draws were proved equivalent or set aside by signoff. Survivors 16 and 103 are answered on the rebuilt RTL in *Seeds 2 and 3 on the rebuilt RTL* below.

First run in CI form
--------------------

``signoff run signoff/jird_mvre.toml --only lock,design,bench,mutants,coverage -j 4`` on commit acb306c gave two survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 368 s
           note: survivor 3 (all): rtl/merge_cost.sv:133: merge_cost.count[0] stuck at 1 in 'count - {2'b0, pop}', in the logic of merge_cost.record_accept
           note: survivor 29 (all): rtl/neighbor_store.sv:331: 'token_count != 3'd0' stuck at 1 in '(token_count != 3'd0) & token[0]', in the logic of neighbor_store.head_request

Survivor 3 is survivor 5 above, and the rate check answers it.

Survivor 29 changes nothing. ``token`` is cleared at reset, a bit is set only at index ``token_count``, and each pop shifts a zero in, so ``token[0]`` is 0 whenever the count is 0. No test can catch it, and signoff's proof did not decide it within its time.

Run on the registered-issue RTL
-------------------------------

``signoff run signoff/jird_mvre.toml --only lock,design,bench,coverage,mutants -j 4`` on commit e326ade (the RTL of commit 5e879d9: registered issue, store write command, stamped write-back order and main's rebuilt neighbor stores) gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        14 of 14 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 479 s
           note: survivor 6 (all): rtl/merge_cost.sv:133: merge_cost.count[0] stuck at 1 in 'count - {2'b0, pop}', in the logic of merge_cost.record_accept
           note: survivor 27 (all): rtl/above_left_store.sv:114: bit 3 of a constant inverted in 'DIAGONAL > diagonal_corner', in the logic of neighbor_store.above_left_store.g_entry[23].g_used.column_coded
           note: survivor 93 (control): rtl/above_left_store.sv:117: 'write & covered' stuck at 1 in 'loading | (write & covered)', in the logic of neighbor_store.above_left_store.g_entry[17].g_used.entry_write
           note: survivor 107 (control): rtl/neighbor_store.sv:371: neighbor_store.ctu_pop stuck at 0 in '~ctu_pop', in the logic of neighbor_store.write_ready

Lines were 99.4% covered (1,902 of 1,914) and branches 98.8% (872 of 883). Of the draw over all modules 28 of 30 mutants were caught and one was proved equivalent, and of the control draw 18 of 20 were caught. An earlier run on commit 43c0d3a had the first three survivors and no fourth. The design was not changed for any survivor.

Survivor 6 is survivor 3 of the first run in a new draw. It holds back a merge grant while two sections are queued, which changes when a merge section leaves under ``rate_ready`` backpressure but not its value or order. The bench still judges no cycles there.

Survivor 27 compares above-left entry 23 against diagonal 31 instead of 23 when the write-back decides whether to code the entry by row or by column. The two differ only for a write-back whose bottom-right corner lies on diagonals 23 to 30 of the CTU and that covers diagonal 23, and since the mutant survived, no bench run has a B2 read that depends on such a write-back. A directed case with such a CU at the CTU's top right, followed by a request whose B2 is that entry, would catch it.

Survivor 93 clocks above-left entry 17 in every cycle, so its payload follows the write bus whenever no load lands, while its valid bit keeps its own logic. A later B2 read of that entry would return the motion of another write-back. Since the mutant survived, no bench run reads entry 17 while it is valid after such a cycle. A directed case that reads B2 from diagonal 17 after unrelated write-backs in the same CTU would catch it.

Survivor 107 drops the guard that keeps a second CTU start from taking effect in the cycle right after the first. In that cycle ``next_complete`` still shows the old buffer as complete, because the written bits are cleared one cycle after the swap. The mutant would let a CTU-start beat that directly follows another at the head of the write-back queue swap the buffers before its own collocated entries have arrived. The bench never has two CTU-start beats back to back with the second one's entries still missing. A directed case that sends two CTU starts of row-0 CTUs in consecutive cycles, the second before any of its collocated entries, and checks a request's C0 after it would catch it.

These are open weaknesses of the bench, which is kept by its own author. Survivors 27 and 93 are in the above-left store of main, not in logic that the registered-issue change touched. Survivor 107 guards logic of that change.

Run on the merged RTL
---------------------

``signoff run signoff/jird_mvre.toml --only lock,design,bench,coverage,mutants -j 4`` on commit 10b35ab, where main holds the registered-issue RTL and the bench cases above, passed the bench and left two of the survivors listed above:

.. code-block:: text

   note: survivor 6 (all): rtl/merge_cost.sv:133: merge_cost.count[0] stuck at 1 in 'count - {2'b0, pop}', in the logic of merge_cost.record_accept
   note: survivor 107 (control): rtl/neighbor_store.sv:371: neighbor_store.ctu_pop stuck at 0 in '~ctu_pop', in the logic of neighbor_store.write_ready

Both mutants were applied by hand to a scratch copy of the RTL and run on the bench to see what they change at the ports.

Survivor 6 reads a count of two waiting merge sections as three when none leaves in that cycle. It then refuses a merge grant that the design gives, so one merge section fewer waits inside the block while ``rate_ready`` is low. Values and order are unchanged. The registered-issue RTL buffers ten merge requests under this backpressure, one more than the RTL that the rule of at least nine was written for, and the mutant takes nine, so the lower bound no longer caught it. *Jird-MVRE interface*, section *Rate records*, now gives the figure exactly: starting with no request inside the block and no rate record waiting, ten merge requests are accepted with ``rate_ready`` held low, and the eleventh only after ``rate_ready`` rises. Mode decision can plan on that figure. The directed case ``merge requests accepted with rate_ready held low`` now fails on any other count, so a change of the buffering must change the rule and the case together. On the mutant it reports (from mutants/runs/6.log of the rerun below):

.. code-block:: text

   MISMATCH cycle 87419: 9 merge requests accepted with rate_ready low, expected 10

Survivor 107 changes the candidates. A CTU start that takes effect swaps the collocated buffers, and the written bits of the new next buffer are cleared one cycle later, so ``next_complete`` still shows a complete buffer in the cycle after the swap. ``~ctu_pop`` keeps a second CTU start at the head of the write-back queue from taking effect in that cycle. Without it, the second start swaps the buffers back at once, before any of its own collocated entries have arrived. Its CUs then read the buffer of an older CTU, and its entries fill the buffer that the CTU after it will use. In every earlier bench run a CTU had requests or write-backs between its start and the next one.

The directed case ``CTU start right behind another whose buffer has just completed`` sends a picture of 384 x 128 samples, three CTUs in row 0. CTU 0 has no request and no write-back, so CTU 1's start directly follows CTU 0's on the write-back port. The last collocated entry of CTU 0 is held until both starts are accepted, so CTU 0's start takes effect only when CTU 1's start waits right behind it and none of CTU 1's entries has been sent. Every collocated entry is inter and the temporal candidate is enabled, so the merge lists and hypothesis costs of CTU 1 depend on its own buffer. The mutant gives (from mutants/runs/107.log):

.. code-block:: text

   MISMATCH cycle 95013: candidate 00000131000300fff37fdc5000cc023b index 1 slot 6: k1 L0 r0 (571,51) L1 r0 (-571,-51); expected k1 L0 r0 (-3,108) L1 r0 (3,-108);
   MISMATCH cycle 95020: hypothesis slot 1 result 802a07a3, expected 802a07e3 (rate 1955/2019 mvp 0/0 precision 1/1)

The same command, ``signoff run signoff/jird_mvre.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/verify_mut2``, on commit 6854454 (the RTL of commit 10b35ab with both cases) gave:

.. code-block:: text

   N/A   lock         (no locked copy to compare against in that checkout)
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        14 of 14 items passed, 56 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  mutants      2 of 2 items passed, 333 s
   figures: bench_hypothesis_rate_pct=95.8 bench_merge_interval_cycles=3.13 bench_merge_latency_cycles=6 bench_short_cu_hypothesis_rate_pct=36.3

``test=directed`` caught both survivors, and the draw has none left. Of the draw over all modules 30 of 30 mutants were caught and one more was proved equivalent, and of the control draw 20 of 20 were caught. Lines were 99.4% covered (1,902 of 1,914) and branches 98.8% (872 of 883), as on commit e326ade, because both cases drive logic that other runs already reach. The ten bench runs took 6.7 s of simulation together. The lock check had no locked copy to compare against in that checkout, and the seed 2 and seed 3 draws were not rerun on this RTL. The RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change at the ports
     - Answered by
   * - 6
     - Nine merge requests taken with ``rate_ready`` low instead of ten
     - Exact figure in *Rate records*, checked by ``merge requests accepted with rate_ready held low``
   * - 107
     - Second CTU start swaps the collocated buffers back before its entries arrive
     - ``CTU start right behind another whose buffer has just completed``

Seeds 2 and 3 on the rebuilt RTL
--------------------------------

``signoff run signoff/jird_mvre.toml --only lock,design,bench,mutants --seed 2 -j 3`` and the same command with ``--seed 3`` were run on commit 90ce059, whose RTL has the registered issue, the configuration reset register and the rebuilt neighbor stores. The draws were made again from the new netlist, so their numbers differ from the sections above:

.. code-block:: text

   --seed 2
   PASS  mutants      2 of 2 items passed, 386 s
           note: survivor 98 (control): rtl/neighbor_store.sv:492: bit 1 of 'settle - 3'd1' stuck at 0, in the logic of neighbor_store.settle (Yosys's $sub, pin Y, bit 1 of 3)
   --seed 3
   PASS  mutants      2 of 2 items passed, 472 s
           note: survivor 14 (all): rtl/context_cost.sv:155: bit 4 of '~index_one + 6'd1' stuck at 1 in 'index_zero = 6'd63;', in the logic of context_cost.index_zero (Yosys's $mux, pin A, bit 4 of 6)
           note: survivor 15 (all): rtl/candidate_output.sv:74: candidate_output.count_next[0] inverted in 'count_next <= 2'd1', in the logic of candidate_output.beat_space (Yosys's $le, pin A, bit 0 of 2)
           note: survivor 16 (all): rtl/config_regs.sv:155: config_regs.request_synchronizer.q stuck at 0 in 'acknowledge <= 1'b0;', in the logic of config_regs.acknowledge
           note: survivor 102 (control): rtl/amvp_builder.sv:126: amvp_builder.constants_follow stuck at 1 as the condition of 'if (constants_follow) begin', in the logic of amvp_builder.later_reference

Seed 2 caught 30 of 30 mutants over all modules and 19 of 20 in control logic, and one more was proved equivalent. Seed 3 caught 27 of 30 and 19 of 20, with one more proved equivalent. Survivor 98 is survivor 97 of the second draw, and survivors 16 and 102 are survivors 16 and 103 of the third draw, which were open on commit 635a571. Survivors 14 and 15 are new.

Survivors 14, 16 and 102 were applied by hand to a scratch copy of the RTL outside the repository and run on the bench, and the signoff netlist of the seed 3 draw (``mutated.v`` with ``+signoff_mutant``) was rebuilt with the new bench to see each new check fail on the mutant that survived. Survivor 15 was checked with Yosys, and survivor 98 is argued from the RTL. Note that the mutant runs start every variable at all ones (``+verilator+rand+reset+1``) and the bench runs at zero.

Survivor 98 changes nothing at the ports, for the reason given for survivor 97, which still holds on this RTL. The settle counter of ``neighbor_store`` is loaded with 4 in the cycle after a first-of-picture CTU start takes effect (cycle 1) and after reset. The mutant counts 4, 1, 0 instead of 4, 3, 2, 1, 0, so it releases requests in cycles 3 and 4. ``picture_start`` is registered and high in cycle 1, so from cycle 2 ``merge_builder`` holds merges for 24 cycles and ``amvp_builder`` holds AMVP requests until its own settle count of 4 has run out in cycle 6. After reset all three counters start together, and ``amvp_builder``'s reaches zero in the same cycle as the unmutated one. Cycle 1 is the only one in which the ``neighbor_store`` counter alone holds a request, and the mutant still holds it there.

Survivor 15 is equivalent to the RTL. A two-bit ``count_next`` is at most 1 exactly when its bit 1 is clear, so ``beat_space`` does not depend on bit 0, and inverting it changes nothing. Yosys's ``equiv_make``, ``equiv_simple -seq 2`` and ``equiv_induct`` proved the module and a mutated copy equal, and the same script leaves an unproven cell when bit 1 is inverted instead. Signoff's proof did not decide the mutant within its time.

Survivor 14 changes the rates. A context probability ``p`` whose low nine bits are zero takes the exact branch of the 0-bin index in ``context_cost``, where the index is 64 - (``p`` >> 9). The mutant sets bit 4 of that index, so for ``p`` = 512 i with i from 17 to 32 or from 49 to 63 a 0 bin is costed from the wrong entry of ``T``. Random snapshots draw such a probability about once in 512 values, and since the mutant survived, no output of the bench depended on one. The directed case ``context probabilities on every multiple of 512`` sends a picture of one CTU split into 64 CUs of 16 x 16 samples, each sent behind a snapshot of its own with all eight contexts at 512 i for i = 0 to 63. Each CU has a merge request with a list of up to six candidates and an AMVP request with four hypotheses, so the merge costs and the rates use both bin values of contexts 0 and 1. The mutant gives (from mutants/runs/14.log of the rerun below):

.. code-block:: text

   MISMATCH cycle 101369: merge section 8b00000000f800f800d800b80098003c, expected 8b00000000f800f800d800b80098004a (tag 2 at (4,8) 4x4: ...)

Survivor 16 clears the acknowledge of ``config_regs`` one cycle after each access while the request is still high, so a ring access is performed again every other core cycle until the ring node drops the request. A repeated write changes the copy status bit when a first-of-picture CTU start falls between the first write and the last repetition, because the repetition clears ``STATUS`` bit 0 after the copy has set it. The specification did not say that an access is performed once, so *Jird-MVRE interface*, section *Register ring*, now gives it as a rule: every request taken off the ring is performed exactly once in the core domain, in one core cycle between the arrival of its last flit and the start of its response. Software that reads the active set and ``STATUS`` after a picture start relies on it to learn whether the copy saw its write.

The ring run has the new case ``ring write meeting a first-of-picture CTU start at each cycle of its transfer``. In 80 steps it fills the next collocated buffer, writes ``COL_REF1_POC[3]`` with a new value and releases a first-of-picture CTU start ``step`` core cycles after the write's last flit is accepted. It then reads the active copy (0x54) and ``STATUS``. The active copy must hold either the new or the previous value, and ``STATUS`` bit 0 must be set exactly when it holds the new one. On the RTL the copy lands before the write or in its cycle in steps 0 to 20 and after it in steps 21 to 79. The case fails unless both sides are seen, and a scratch copy with the sweep cut to its first 8 steps (of two cycles each in an earlier version) failed on that. The mutant fails 36 steps between 22 and 60 (from mutants/runs/16.log):

.. code-block:: text

   MISMATCH cycle 47843: step 22: copy status bit 0 with active COL_REF1_POC[3] 00007116 after the write of 00007116

Survivor 102 forces the enable of one flop only. The signoff netlist applies it to the flop that compares ``ref_poc_l0[3]`` with the POC and ``refs_l0`` with 3, which is ``later_reference[3]``. That flag then follows the active set at once, while the other seven wait until no AMVP request holds a buffer. The case ``AMVP request just before a picture start that changes the later references`` had list 1 references after the current POC in every second picture, so flags 4 to 7 were set whenever flag 3 changed and hid it. It also held only the hypotheses of CU 1, which let every reference but the last of the last CU's build issue before the flags changed.

The case now sends 17 pictures of one CTU. In every second picture exactly one of the eight references lies after the current POC, each in turn, and the pictures between have none, so each flag is set and cleared alone across a picture start. ``collocated_from_l0`` is 0, every collocated block is bi-predicted and every hypothesis is on list 1, where the flags choose the collocated list. The hypotheses of CU 0 wait until the next picture's start is accepted, so CUs 0 and 1 hold both predictor sets, CU 2's build stops at its last reference and CU 3's whole build waits in the builder until after the start. That is the timing that was not shown before. A trace of the builder in a scratch copy shows it at the starts: ``picture_start`` rises about 11 cycles after CU 3's request issues, and CU 2's last reference and all eight of CU 3's issue about 13 to 27 cycles after it. The signoff netlist of mutant 102 gives (from mutants/runs/102.log):

.. code-block:: text

   MISMATCH cycle 40106: hypothesis slot 1 result 8014046f, expected 801704af (rate 1135/1199 mvp 0/1 precision 2/3)

On commit a2c8d0b it failed with 3 to 29 mismatches over bench seeds 1 to 4, and a hand-applied copy of the same fault on any one of the eight flags failed with 3 to 30, with zero and with all-ones start values.

While the case was written, a fault of the bench was found. The random CU generator looks up the motion of a CU's neighbors in its record of written motion with ``written.exists(key) && inter(written[key])``. Verilator evaluated both operands and added every missing key with the run's start value. At zero that is intra motion, which the lookup skips, but under the all-ones start of the mutant runs some CUs were written back with all-ones motion (reserved bits set, reference index 15). The RTL and the model treat such motion alike, so no run failed, but the mutant runs drove other traffic than the bench runs, including beats that the interface does not allow. For the same reason a hand-applied copy of survivor 103 on all eight flags had failed the old case with zero start values and passed it with all ones. Commit a1d7681 reads the record only under the ``exists`` check. The ten bench runs print the same output as before with zero start values, and the directed run no longer writes back motion with reserved bits set when started at all ones.

The same commands on commit 227be58, which holds the three cases and the fix, and the default draw with coverage, ``signoff run signoff/jird_mvre.toml --only lock,design,bench,coverage,mutants -j 3``, gave:

.. code-block:: text

   --seed 3
   PASS  bench        14 of 14 items passed, 31 s
   PASS  mutants      2 of 2 items passed, 277 s
           note: survivor 15 (all): rtl/candidate_output.sv:74: candidate_output.count_next[0] inverted in 'count_next <= 2'd1', in the logic of candidate_output.beat_space (Yosys's $le, pin A, bit 0 of 2)
   --seed 2
   PASS  bench        14 of 14 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 299 s
           note: survivor 98 (control): rtl/neighbor_store.sv:492: bit 1 of 'settle - 3'd1' stuck at 0, in the logic of neighbor_store.settle (Yosys's $sub, pin Y, bit 1 of 3)
   default
   PASS  coverage     3 of 3 items passed, 62 s
   PASS  bench        14 of 14 items passed, 62 s
   PASS  mutants      2 of 2 items passed, 262 s
   figures: bench_hypothesis_rate_pct=95.8 bench_merge_interval_cycles=3.13 bench_merge_latency_cycles=6 bench_short_cu_hypothesis_rate_pct=36.3

Seed 3 caught survivor 14 in ``test=directed``, 16 in ``test=ring`` and 102 in ``test=ahead``. The default draw caught 30 of 30 over all modules, with one more proved equivalent, and 20 of 20 in control logic. Lines were 99.5% covered (1,909 of 1,919) and branches 98.9% (875 of 885). The three draws were also run on commits a2c8d0b and a1d7681 with the same counts, and seeds 2 and 3 on commit bc15943, where survivor 102 still survived the seed 3 draw (19 of 20 in control logic) because the flags were not yet set one at a time. The lock check had no locked copy to compare against in this checkout, and gatesim was not run, so the new cases ran on the RTL only. The RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Commit 90ce059
     - Commit 227be58
     - Open
   * - Default
     - not run
     - 30 of 30, 20 of 20
     - none
   * - Seed 2
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - survivor 98, which changes nothing
   * - Seed 3
     - 27 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - survivor 15, which is equivalent

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change at the ports
     - Answered by
   * - 14 (seed 3)
     - Wrong cost of a 0 bin for probabilities 512 i, i = 17 to 32 and 49 to 63
     - ``test=directed``, ``context probabilities on every multiple of 512``
   * - 15 (seed 3)
     - None, the mutant is equivalent
     - The argument above
   * - 16 (seed 3)
     - A ring write is performed again and clears ``STATUS`` bit 0 after a copy that took its value
     - Exactly-once rule in *Register ring*, checked by ``test=ring``, ``ring write meeting a first-of-picture CTU start at each cycle of its transfer``
   * - 98 (seed 2)
     - None, other units hold every request that it releases
     - The argument above
   * - 102 (seed 3)
     - One later-reference flag follows a new picture during a build that waits across its start
     - ``test=ahead``, ``AMVP request just before a picture start that changes the later references``

The three cases changed only their own runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, commit 90ce059
     - Cycles, commit 227be58
   * - ``test=ahead``
     - 38,183
     - 59,710
   * - ``test=directed``
     - 107,536
     - 110,706
   * - ``test=ring``
     - 35,627
     - 86,242

The ten runs took 7.6 s of simulation on commit 90ce059 and 4.9 s on commit 227be58, both from the runs' own wall times, which follow the machine's load more than the added cycles.

Run on the throughput fix
-------------------------

``signoff run signoff/jird_mvre.toml --only lock,design,bench,coverage,mutants -j 4`` on commit 661709c (review row R30: issue from the CU intake's offer register and held collocated results) gave the lines below. The lock check had no locked copy to compare against in that checkout, and its line is left out.

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        14 of 14 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 212 s
   figures: bench_hypothesis_rate_pct=99.2 bench_merge_interval_cycles=3.02 bench_merge_latency_cycles=6 bench_short_cu_hypothesis_rate_pct=36.3

Of the draw over all modules 30 of 30 mutants were caught and one more was proved equivalent, and of the control draw 20 of 20 were caught, so there is no survivor. One drawn mutant lies in the new logic (``collocated_hit`` stuck at 1 in front of ``lookup_read``, caught by ``test=short_cu``). Lines were 99.4% covered (1,945 of 1,957) and branches 98.8% (894 of 905), and no uncovered line is in the new logic. The seed 2 and seed 3 draws were not run on this RTL.

Line coverage does not show which hazards the bench reaches. A trace of eight of the ten bench runs on an instrumented copy of the RTL of commit 9c233b0, outside the repository, found no request whose lookup equalled that of an entry a read had just released. The release at issue is therefore argued in the specification (*Collocated results*) but not tested, and a mutant there would survive.

Seed 2 survivor 11: the collocated result entries
-------------------------------------------------

The ``--seed 2`` draw on commit 9004843 left survivor 11, ``collocated_store.c0_entry`` inverted at its output (*Context costs ahead of the requests*, section *Checks*). It was first only argued to change nothing at the ports. It is now proved equivalent at the outputs of the store, as far as the builders read them.

``c0_entry`` is read only by the C0 capture of ``result_available`` and ``result_motion`` and by ``c1_entry``, which feeds ``result_entry``. These five registers are read nowhere else in the block, and they drive only ``collocated_available`` and ``held_motion``. The builders use the motion only with the flag (``merge_builder`` through ``m2_temporal`` and ``amvp_builder`` through the temporal flag of its first stage). The mutant therefore stores every result in the other entry and reads it from there. The core reset clears both flags, and neither the entry numbers nor the motion has a reset, so the two designs start from states of the same kind.

The proof was run with SBY (``smtbmc z3``, prove mode, depth 4) on a miter under build/formal/. It holds two copies of lines 236 to 293 of ``collocated_store.sv``, the capture flops with their reset and the result entries, with one parameter that inverts ``c0_entry`` for its readers. Both copies take the same free inputs, and the core reset is held for the first three cycles (the specification's minimum is 16). From then on the miter asserts that ``collocated_available`` is equal and that ``held_motion`` is equal whenever it is available. Helper assertions give the state map: ``c0_entry`` equal, ``c1_entry`` and ``result_entry`` inverted, and the flag and motion of entry ``i`` equal to those of entry ``1 - i`` in the other copy (the motion only where the flag is set).

.. code-block:: text

   SBY  7:54:45 [entry_prove] engine_0.induction: ##   0:00:05  Temporal induction successful.
   SBY  7:54:45 [entry_prove] DONE (PASS, rc=0)

As a control, the same miter with the inversion applied only to the motion write of the C0 capture fails in the base case at step 5, on ``held_motion``:

.. code-block:: text

   SBY  7:54:38 [entry_control] summary:   failed assertion entry_miter._witness_.check_assert_entry_slice_sv_126_24 at entry_slice.sv:126.9-126.34 step 5
   SBY  7:54:38 [entry_control] DONE (FAIL, rc=2)

The two copies were taken from the RTL by hand and are not kept in the repository, so the proof must be made again when those lines change. Signoff's own proof did not decide the mutant within its time. The RTL was not changed.

Candidate lists and reset crossings
-----------------------------------

The RTL change of review rows R45 to R50 was drawn three times on the integration commit 1276ecc and its parent c282768 (the same RTL):

.. code-block:: text

   signoff run signoff/jird_mvre.toml --only lock,design,bench,coverage,mutants -j 8   (c282768's RTL, bench of 361e126)
   PASS  coverage     3 of 3 items passed, 75 s
   PASS  mutants      2 of 2 items passed, 312 s
   signoff run signoff/jird_mvre.toml --only design,bench,mutants --seed 2 -j 3
   PASS  mutants      2 of 2 items passed, 666 s
           note: survivor 10 (all): rtl/collocated_store.sv:313: collocated_store.c0_entry inverted
           note: survivor 101 (control): rtl/neighbor_store.sv:530: bit 1 of 'settle - 3'd1' stuck at 0
   signoff run signoff/jird_mvre.toml --only design,bench,mutants --seed 3 -j 3
   PASS  mutants      2 of 2 items passed, 595 s
           note: survivor 15 (all): rtl/clock_gate.sv:9: ...g_slice[0].gate.clk inverted at pin CLK of neighbor_store.above_left_store.g_entry[44].g_used.g_slice[3].gate.icg
           note: survivor 17 (all): rtl/candidate_output.sv:74: candidate_output.count_next[0] inverted in 'count_next <= 2'd1'

The default draw caught 30 of 30 and 20 of 20. The second draw caught 29 of 30 and 19 of 20, with one control mutant proved equivalent, and the third 28 of 30 and 20 of 20, with one proved equivalent. Every draw passes its bars.

Survivor 10 of the second draw is the ``c0_entry`` inversion proved equivalent above, but the lines of that proof now also carry the small-CU flag, so the proof was not made again and the survivor stands as argued, not proved. Survivor 101 is survivor 97 of the earlier seed-2 draws, argued above to change nothing at the ports. Survivors 15 and 17 of the third draw have neither a better test nor an argument yet, and are open. The same draws were not rerun on the bench of the later commits, which add list cases (ca1bfb2) and no RTL.
