# Link receiver rule tests in the top-level testbench

## 1. Setup

The tests `join_fresh`, `sync_damage`, `error_order` and `missing_idle`
(testbench README, section 4) check the four rules of the link receiver
listed below.

| Test | Rule |
|---|---|
| join_fresh | J is the read slot of the eighth consecutive fresh read (specification, section 16.3) |
| sync_damage | While aligned, a frame is written only with its four sync words in place (specification, section 16.1) |
| error_order | Slot number, CRC, type and sector are judged in that order, and only the first failure counts (model rules beyond the specification) |
| missing_idle | 0x000104 counts missing read slots only while running (specification, section 24) |

They were run through `tb/top/run.sh TEST CASE real` with the smoke case of
`python3 -m ltf.vectors` (seed 1) on three RTL states, each in its own
checkout with the testbench of this record copied in. Commit 911b8c0 is the
receiver before these rules were mended. Commit 1bb0a8e gates the
missing-slot counter by the core's running state. Commit f7cb361 counts
fresh reads in the core at each read, writes only frames with their sync
words in place and judges type and sector at the read. Verilator 5.046
built each tree once with 3 jobs (33 to 82 s), and up to three runs shared
the machine with other jobs.

## 2. Results

The counts are passed and failed checks.

| Test | 911b8c0 | 1bb0a8e | f7cb361 |
|---|---|---|---|
| join_fresh | 16, 11 | 16, 11 | 27, 0 |
| sync_damage | 132, 38 | 132, 38 | 170, 0 |
| error_order | 20, 2 | 20, 2 | 22, 0 |
| missing_idle | 17, 2 | 19, 0 | 19, 0 |
| smoke | 178, 0 | 178, 0 | 178, 0 |
| relock_idle | not run | not run | 180, 0 |
| link_loss | not run | not run | 1,871, 0 |

Every new test fails on 911b8c0, `missing_idle` passes from 1bb0a8e on,
and all four pass on f7cb361. There the first resync gave J = 9 (K + 7) on
both links, link A did not join in the 100 slots after its clock returned
with frames numbered n + 8 and joined at J = 161 once frame 152 carried
its own number, and `link_loss` found J = 238 and 1,037 as on earlier
commits (testbench README, section 13).

## 3. Failing checks on 911b8c0

Before the first resync both links joined at J = 17 on slot numbers 10
slots away from those their reads expect. After the link A clock came back
with every frame numbered n + 8, the link joined at J = 50.

```
FAIL  before the first resync, with unrelated slot numbers, link A showed joined in 34 and link B in 34 of 34 polls
FAIL  before the first resync: joins 0x000107 1 and 0x000207 1, J 17 and 17
FAIL  after the first resync J = -1 on link A and -1 on link B, eight fresh reads from read slot K give 9
FAIL  link A joined at J = 50 on frames numbered n + 8, no read of which is fresh
FAIL  link A joins 1 and J 17 before the loss, 2 and 50 after it with frames numbered n + 8
```

Frames with one sync word out of place were used. The first is input
frame 5 of link A, whose track left in output frame 11 with `trk_miss_a`
clear.

```
FAIL  link A missing read slots 1 to 67: counter rose by 2, expected 8
FAIL  iteration 0: output frame 11 differs from the derived expectation
DIFF    status    got 00000000  expected 00101000
DIFF    track A   got v1 d1 l0 pat 31 tag 12 sec 12 invpt 0 phi0 0 tanl 0 z0 0 chi2 4095 d0 0
```

Type and sector errors were counted for frames whose slot number had
already failed. With their own numbers the same frames raised both
counters by 6, as they must.

```
FAIL  slot numbers n + 8: link A type errors (0x000102) rose by 6, expected 0, sector errors by 0
FAIL  slot numbers n + 8: link B sector errors (0x000203) rose by 6, expected 0, type errors by 0
```

The missing-slot counters ran while the core was not running, both from
power-up and after run was cleared.

```
FAIL  with run at 0 and no resync: 0x000104 reads 7 and then 72 10 us later, 0x000204 15 and 80
FAIL  10 us after run was cleared, with frames numbered n + 8, 0x000104 rose by 51 and 0x000204 by 58
```

## 4. Join wait of the other tests

With fresh reads counted in the core, a link no longer joins before the
first resync, because the core's grid is then unrelated to the senders'
numbers. The smoke test on commit 445ad3d, the parent of f7cb361, failed
in its join wait:

```
FAIL  6894221.000 ns  links not joined within 200.0 us (status A 00000003, B 00000003)
10 passed, 1 failed
```

The join wait now sends a resync on the senders' grid while none has been
sent since power-up or the last core reset. With that change smoke passed
on 445ad3d (178, 0), as did `reset_core` (264, 0), and smoke passed on all
three commits of section 2. Nineteen more tests that wait for the join
were then run on f7cb361 with the cases named below, and all passed.

| Test | Case | Passed, failed |
|---|---|---|
| stale_frames | smoke | 1,901, 0 |
| relock_mid_event | event_window | 445, 0 |
| ci | smoke | 472, 0 |
| tc_phase | smoke | 688, 0 |
| resync_offsets | smoke | 1,516, 0 |
| counter_clear | smoke | 204, 0 |
| reset_link_a | smoke | 532, 0 |
| reset_link_b | smoke | 534, 0 |
| dec_miss | dec_miss | 190, 0 |
| event_window | event_window | 215, 0 |
| latency | latency | 1,129, 0 |
| reset_core | smoke | 264, 0 |
| reset_out | smoke | 293, 0 |
| spy | smoke | 526, 0 |
| playback | smoke | 351, 0 |
| daq_burst | daq_burst | 209, 0 |
| cover_core | smoke | 360, 0 |
| eth_no_ref | smoke | 198, 0 |
| clkdivf_phase | smoke | 514, 0 and 514, 0 |

## 5. Not run

The tests of the dispatch not named in this record were not run with this
testbench, and none of the older tests ran on 911b8c0 or 1bb0a8e except
smoke. Icarus compiled the testbench with the real design but ran no
test. `sync_damage` compares no DAQ record, because the record derivation
of the testbench README, section 3, follows chain A only. No test damages four sync words in a row,
which the specification, section 16.1, turns into a loss of alignment.
