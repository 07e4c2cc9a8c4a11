Mutants and coverage
====================

``signoff run signoff/attn_tile.toml --only coverage,mutants``, as CI runs it. Coverage passed its three items (lines
and branches of all runs together at 90% or more), and the mutants check passed both bars. The first run, on commit
25ac1f7 with the earlier NaN cases, left three survivors::

    note: survivor 27 (all): rtl/score_tree.sv:110: g_lane[0].u_lane.u_tree.running_nan inverted
    note: survivor 95 (control): rtl/lane.sv:200: 'weight_count == 2'd2' inverted, in the logic of g_lane[0].u_lane.weight_tail
    note: survivor 104 (control): rtl/lane.sv:152: g_lane[0].u_lane.last_key_s3 stuck at 1

Survivor 27 inverts the score's NaN flag as it is carried from word to word. A NaN in word 0 or word 2 of a row still
comes out as NaN under the mutant, and a NaN in word 1 or 3 is lost. The special and knan cases had their NaNs in words
0 and 2 (elements 10 and 37). The generator now puts them in words 1 and 3 (elements 26 and 61), and the mutant is
caught by the ``special`` run. The CI run of commit bf26950 left only survivors 95 and 104.

Survivor 95 changes the weight queue only when a weight is pushed and another popped in the same cycle. A weight arrives
13 cycles after K word 3 of its key, 8j + 16 in the key's second-pass periods, and is popped at the start of its value
slot at 8j + 21, so a push and a pop never meet, stalls freeze both sides together, and no input reaches the branch.
The queue keeps the general case so that a different weight latency cannot corrupt it. No test can kill this mutant.

Survivor 104 makes every first-pass key copy the running maximum into the second-pass maximum, not only the last.
The copies in between are overwritten at the last key, and every second-pass score of the previous pair has passed the
difference stage before the next pair's first score reaches the copy, because the score pipeline keeps order. The
result is the same for every input, and no test can kill it.

Both are listed here as weaknesses of the draw that the project cannot answer with a test. Neither bar depends on them.
