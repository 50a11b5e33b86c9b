# Run cleared in mid-run

## 1. Setup

The interface document, section 4.3, has running clear with run, and data
frames, their decision bits and track words follow running. An idle frame
has frame type 01, its own frame number, a correct CRC and all other
payload bits zero (specification, section 17.4). Every frame of the model
is either a data frame or such an idle frame.

The test `run_clear` (testbench README, section 4) clears run through the
backdoor at 48 points spread evenly over core slot 20, each 1.042 ns after
a multiple of 4.167 ns, and at one more point a slot after the first. Each
point has its own grid, started by a resync with run set. The case
`run_clear` of `python3 -m ltf.top_cases` (seed 1, 32 slots, frames 0 to
37) has a candidate on both links in every slot and all eight cuts at their
widest limits with `mult` 1, so that frames 7 to 37 of the model carry
decision bits. The timing registers keep their reset values.

The test ran through `tb/top/run.sh run_clear CASE real` with Verilator
5.046 and 4 build jobs on two RTL states, each in its own checkout with
the same testbench and model. Commit b858cf7 carries the RTL of 56d356a.
Commit 69fbafc samples the frame type once per slot, in cycle 17, and
uses that sample for the status, the track words and the decision bits.
Each build took 29 s and each simulation 157 to 165 s, of which the
coefficient load over Ethernet takes the first 6.7 ms of the 8.6 ms of
simulated time.

## 2. Results

The counts are passed and failed checks.

| RTL | Checks | Points failing | Last data frame k |
|---|---|---|---|
| b858cf7 | 2,117 passed, 2 failed | 2 of 49 | 20 for points 0 to 24, 21 for points 25 to 48 |
| 69fbafc | 2,119 passed, 0 failed | none | 20 for points 0 to 22, 21 for points 23 to 48 |

On b858cf7 the two points whose requests lie 96.875 and 101.042 ns into
slot 20 send frame 21 as an idle frame that carries the decision bits of
the model's frame 21, with both track words zero. Both requests reach the
bus on the same core edge. Every other frame of every point is the model's
data frame or the idle frame of its number, and running reads 0 after each
clear.

```
FAIL  7668270.000 ns  run clear 96.875 ns into slot 20: output frame 21 is neither the model's data frame nor an idle frame, idle status 40 with decision bits 000000ff000000ff, both track words zero
DIFF  frame 21
DIFF    decisions got 000000ff000000ff  expected 0000000000000000
DIFF    crc       got 5ad7  expected 5533
FAIL  7705270.000 ns  run clear 101.042 ns into slot 20: output frame 21 is neither the model's data frame nor an idle frame, idle status 40 with decision bits 000000ff000000ff, both track words zero
INFO  last data frame steps from 20 to 21 between clears 101.042 and 105.208 ns into slot 20
2117 passed, 2 failed
```

The step of k lies between requests 101.042 and 105.208 ns into the slot
(core cycles 12.1 and 12.6). Each request is answered 53 to 57 ns later.

On 69fbafc every frame of every point is the model's data frame or the
idle frame of its number. The two points that failed on b858cf7 now end
with frame 21 as a whole data frame, and k steps one core cycle (two
write positions) earlier.

```
INFO  run clear 23 at  96.875 ns into slot 20, request 4096.875 ns, answer 4154.167 ns: last data frame 21
INFO  last data frame steps from 20 to 21 between clears 92.708 and 96.875 ns into slot 20
2119 passed, 0 failed
```

## 3. Cause

The decision unit forms the decision bits of the next frame in cycle 18
from the local run copy and loads the frame bits one cycle later with the
status and track words from the same copy. A clear requested 96.9 to
101.0 ns into the slot lowers that copy between the two samples, so the
frame takes the decision bits of a data frame and the status of an idle
frame (design review R21). Commit 69fbafc takes one sample of the armed
run state per slot and feeds the decision enable and every frame group
from it, so a clear lands wholly before or wholly after the sample.

## 4. Checks of the test

Each check of the last data frame was made to fail once on a changed copy
of the tree, with the same case.

| Change | Checks failed | Check that fired |
|---|---|---|
| Local run copy held up by two slot boundaries after the clear | 45 | k of 22 for points 0 to 36 and 23 from point 37 on, above the bound s2 + 1 at 45 points |
| Local run copy cleared only at even slot boundaries | 34 | k of 22 at every point, above the bound at 33 points, and no step of k over one slot |
| Testbench: points 0 to 9 written a slot later | 4 | k falls from 21 to 20 between two points and steps twice over one slot, beside the two failures of b858cf7 |

Neither changed copy of the RTL lowers its run copy between cycles 18
and 19, so neither sends an idle frame with decision bits.
