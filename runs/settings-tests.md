# Selection settings written in mid-run

## 1. Setup

The interface document, sections 4.6 and 9, has score, cut and
`dup_shared` writes in mid-run stored at the end of the core slot in which
they arrive and used from the next slot in every stage. For a write in core
slot s, the duplicate filter first uses the new value on read slot s - 1,
whose track leaves in frame s + 3, and the decision unit on frame s + 2.

The test `cuts_mid_run` (testbench README, section 4) writes cut 7
`invpt_max` and `dup_shared` forty times each through the backdoor, at a
pseudo-random core cycle of the slot. The case `cuts_mid_run` of
`python3 -m ltf.top_cases` (seed 1, 290 slots) runs with W = 1 and
`dec_delay` = 8, so every decision is counted and read in one slot. Link B
carries a candidate in every slot, and link A carries each candidate twice,
with the copy late when it is kept. The limit alternates between 737 and
2652, the 20th and 80th percentile of the counted tracks' abs(invpt), and
`dup_shared` between 6 and 2. Of the 296 frames, 174 have cut 7 bits that
differ between the two limits and 108 have a chain A track that differs
between the two `dup_shared` values.

The test ran through `tb/top/run.sh cuts_mid_run CASE real` on two RTL
states, each in its own checkout with the same testbench and model copied
in. Commit 911b8c0 stores each selection write as soon as it is decoded.
Commit c3f5190 holds them to the end of core cycle 23. Verilator 5.046 built
each tree with 3 jobs (32 and 34 s), and each run took about two minutes.
The score test `settings_mid_run` of the same testbench was run beside it
on both trees, with its own case (seed 1, 430 slots) and builds of 1 job.

## 2. Results

The counts are passed and failed checks.

| Test | 911b8c0 | c3f5190 |
|---|---|---|
| cuts_mid_run | 644, 23 | 634, 0 |
| settings_mid_run | 1,171, 23 | 1,154, 0 |

On 911b8c0, 21 failures come from `dup_shared` and 2 from cut 7. Every one
is a frame that carries the new value one frame before the slot boundary
allows. Some lines of the log follow.

```
FAIL  6817670.000 ns  output frame 25: chain A track under 000403 = 00000002 while 00000006 is in force
FAIL  6817670.000 ns  output frame 43: chain A track under 000403 = 00000006 while 00000002 is in force
FAIL  6817670.000 ns  output frame 69: decision bits under 00042c = 00000a5c while 000002e1 is in force
FAIL  6817670.000 ns  output frame 141: decision bits under 00042c = 00000a5c while 000002e1 is in force
644 passed, 23 failed
```

On 911b8c0, `settings_mid_run` finds tracks scored a read slot early under
the offset of the next write, and three tracks that neither offset
selects, whose lanes were scored under both.

```
FAIL  6896870.000 ns  read slot 18 chain A: scored with offset 3000 while offset 0 is in force
FAIL  6896870.000 ns  read slot 28 chain B: pattern 20, offset 0 selects 19 and offset 3000 selects 4
```

On c3f5190 every frame equals the model under one value of each
setting, the one that the boundary gives. The log reports the frames that
tell the two values apart.

```
INFO  00042c: frames under 000002e1 101, under 00000a5c 73, equal under both 122
INFO  000403: frames under 00000006 68, under 00000002 40, equal under both 188
634 passed, 0 failed
```

## 3. Cause

The duplicate filter of 911b8c0 judges a read slot in cycles 22 and 23, so
nearly every `dup_shared` write reaches it in the slot of the write, one
slot early. Cut 7 is compared in cycle 8, so a limit write shows early
only when it reaches the cut table before that. Both failing cut writes
were requested in cycles 0 and 1 of their slots. Two writes requested in
cycle 3 whose frames tell the limits apart showed no early switch, and the
two writes requested in cycle 2 fell on frames equal under both limits.
At most the writes requested in cycles 0 to 2, one in eight, can
therefore fail on 911b8c0, and this run shows two of them. Commit c3f5190
stores the write at the end of cycle 23 and answers it then, and its run
shows no early or mixed frame.

## 4. Notes

The first version of the test spaced the writes five slots apart with two
slots between the cut and the `dup_shared` write. On c3f5190 the
backdoor answer to a cut write requested late in a slot came back after
the time of the next `dup_shared` write, and the run stopped with "was due
at 6826014.167 ns". The writes are now six slots apart with three slots
between them. Where a backdoor answer crosses a slot boundary the test
accepts either value for the frames it may decide, so on c3f5190, whose
answers come at the slot end, the exact switch frame is checked only where
the request and the answer fall in one slot. Only cut 7 `invpt_max` and
one seed were run. The other limit fields, `mult` and the other cuts were
not written in mid-run.
