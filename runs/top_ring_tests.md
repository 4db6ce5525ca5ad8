# Frame ring, counterexample and weakness-fix tests at the top level

The top-level testbench gained the ring cases that were only in the bridge unit bench, the
commit-pipeline counterexample, and a test for each weakness fix. The ring tests are in
`tb/top/tb_top_ring.svh` and the fix tests in `tb/top/tb_top_fixes.svh`. The aligner has its own
unit bench (`tb/sensor/tb_aligner_eye.sv`), and the async FIFO bench now checks `rd_level`
exactly. All runs are Verilator 5.046, ROWS 16, FPGA cells unless stated, one test a core on the
shared machine, so wall times vary by about 20%.

## How the race is placed

The host cannot place a register write on a chosen `mem_clk` edge, so the two race tests force
the mem domain's copy of the configuration (`dut.mem_cfg`) and release it once it again equals the
copy the host sent. The change to live is made three clocks before the writer would act on its
decision, with the step taken from the writer's earlier decisions, so the tests follow the
five-clock decision of the pipelined bridge as well as the four-clock one. Verilator shows a
forced value to the flops one edge after the force, which is the third of those clocks. Each test
fails unless it sees the window: the writer at its acting step with `cfg_moved` set, `prep_mode`
live and `take_q` computed for capture. Both runs reached it:

```
447335000 decision window: stale slot 0, reader holds 0, 0 live queued (head 0), 1 captured
1932335000 decision window: stale slot 0, reader holds 0, 1 live queued (head 0), 0 captured
```

With `!cfg_moved` taken out of `decide` in a scratch copy of the RTL, both tests failed:
`tb_top_decide_cfg_race_live` with "write into slot 0 held by the reader", and
`tb_top_decide_cfg_race_capture` with "capture not held after live, MEM_STATE 00000f11" and no
replay profile, because live wrote slot 0 and gave the capture up.

Since the bridge drops stale live slots in the clock the mode turns live (ring rule 8, review row
D25), the frame that the live test leaves in slot 0 during the forced capture is dropped before
the window, so there is no queued slot left for the stale decision to hit:

```
1932350000 decision window: stale slot 0, reader holds 0, 0 live queued (head 0), 0 captured
```

The live test now expects the live queue trimmed at the window and fails if the writer leaves its
decision state in the clock after it, which is what acting on the stale decision looks like. With
the test of 627140c it passes, and with `!cfg_moved` taken out of `decide` it fails with
"the writer acted on the stale decision in the window".

## The aligner bench

Each data lane reads a training boundary that changes at data edges one bit (83.33 taps) apart,
with an unstable band of 1 to 12 taps around each edge, and the frame lane reads one boundary at
every tap. Eight sets of 16 lanes put the first edge at 64 positions across the bit. The bench
computes the parked tap from the parking rule of the specification (Alignment) and requires it
exactly. For a lane with both edges in range it also requires the tap within 2 taps of the middle
of the readable taps when the eye opened at the edge's coarse tap, and within 16 when it opened at
a later coarse tap. The aligner that parks half a bit past the first edge fails with 127 errors.

## Results

"Branch" is this branch alone, on the RTL without the fixes. "Merged" is a scratch merge of this
branch with the branches that carry the fixes: phy b4eabee, sensorfix 7ee28c4 and mem 02e186e,
except `tb_top_live_wait`, which ran on an earlier merge (phy ac77fc0, sensorfix 79fb408, mem
7fbbca1). The branch runs are at d5668e4, except `tb_top_ring_relocation` (75d3e18, the same test). The
commands were `tb/top/run.sh <test>` (with `TEST_TIMEOUT=2700` for
`tb_top_live_wait`), `sh tb/sensor/run_aligner.sh` and `tb/cells/run.sh async_fifo_tb asic|fpga`.

| Test | Checks | Branch | Merged | Wall time (merged) |
|---|---|---|---|---|
| `tb_top_decide_cfg_race_live` | live frame committed and queued in slot 0, unpicked, when the mode turns live in the clock before the decision; no write reaches a slot the reader holds | pass (182 s) | pass | 198 s |
| `tb_top_decide_cfg_race_capture` | held capture of one, idle, then the same race; slot 0 still replays case frame 0 | pass (188 s) | pass | 215 s |
| `tb_top_ring_relocation` | capture of one held, core stalled until four live frames wait, `capture_keep` cleared; ring never above four, drops counted, live in commit order, capture given up once live writes slot 0 | pass (269 s) | pass | 256 s |
| `tb_top_live_wait` | capture of 406 held, live sets `MEM_STATE[1]`, stores nothing and counts drops, then runs once `capture_keep` is cleared and gives the capture up | not run | pass, 409 slots checked, 22 ms simulated | 1,774 s |
| `tb_top_sensor_fifo_overflow` | mem side stops reading for 5 us in a stored live frame; `SENSOR_FIFO_OVERFLOWS` and `MEM_FRAMES_DROPPED` up by one each, next frames whole | fail: "address 0x0125 reported unmapped" | pass | 122 s |
| `tb_top_sensor_state_clock_loss` | `SENSOR_STATE[0]` reads 0 from 2.1 us after the sensor clock stops, 1 again after the link returns, gap flagged on the next frame | fail: "SENSOR_STATE[0] reads 1 at 2.6 us without a sensor clock" | pass | 166 s |
| `tb_top_mem_reset_eth_rx` | mem reset during a profile on the wire at 1000 Mb/s, and at 100 and 10 Mb/s; `eth_rx_rst_n` stays high, `ETH_PROFILES_DROPPED` unchanged, a host read in flight is answered | fail: PHY receive domain reset at all three speeds, `ETH_PROFILES_DROPPED` 0 to 1, one RGMII frame error | pass | 162 s |
| `tb_top_gaps_link_losses` | two losses with no frame start between, frames, a third loss; `MEM_LINK_LOSSES` +3, `MEM_GAPS` +2, next header carries `MEM_GAPS` with `flags[0]` | fail: "MEM_GAPS went from 0 to 3" | pass | 154 s |
| `tb_top_replay_capture_idle_head` | looping replay of one with the head idle, then capture; the new capture starts at slot 0 and replays case frame 1 | fail: the replay gives case frame 0 (2,086 wrong positions) | pass | 185 s |
| `tb_aligner_eye` | parking rule over 64 eye positions | fail, 127 errors | pass | 35 s with the build |
| `async_fifo_tb` | `rd_level` equal to the writes past the synchronizer less the words taken | pass (asic and fpga); 3,984 level errors with the in-flight word dropped | not run | 12 s each (branch) |

`tb_top_sensor_fifo_overflow` was also run on the merge with a planted fault in the FIFO guard,
which then passes every group on instead of skipping the rest of a cut frame: "SENSOR_FIFO_OVERFLOWS
went from 0 to 145 for one cut frame".

The weakness tests were seen to fail on this branch's RTL, which still has each weakness, and to
pass on the merge. The ring tests were seen to fail on the planted race above, and
`tb_top_ring_relocation` and `tb_top_live_wait` were not run against a planted fault.

## ASIC cells against FPGA wrappers

`tb/top/compare_cells.sh` now runs the two cell sets side by side, so a check takes about as long
as its slower run. `tb_top_live_basic` was already compared in CI. The runs below are on this
branch at fe462ae and on the merge, with `tb/top/compare_cells.sh <test>`:

| Test | Covers | Branch: ASIC, FPGA, check | Merged: ASIC, FPGA, check | Profiles |
|---|---|---|---|---|
| `tb_top_link_loss` | link loss mid-row and mid-frame | 210 s, 178 s, 3 min 30 s | 163 s, 158 s, 2 min 43 s | 5, identical |
| `tb_top_reset_core_alone` | core reset in mid-traffic | 160 s, 148 s, 2 min 41 s | 103 s, 89 s, 1 min 43 s | 3, identical |
| `tb_top_decide_cfg_race_capture` | capture, live and replay | 222 s, 211 s, 3 min 43 s | 156 s, 152 s, 2 min 35 s | 4, identical |

The comparison was seen to fail on a bad input by changing one word of one ASIC profile file
of `tb_top_link_loss` with the runs stubbed out: "FAIL tb_top_cells_match: received_2.hex
differs between the ASIC and FPGA cells".

## What failed or went unchecked

- The SDRAM models flag a refresh interval over 15.6 us across a mem reset, because refresh stops
  while the mem domain is in reset. Whether a test sees it depends on the refresh phase at the
  reset: `tb_top_mem_reset_eth_rx` first failed on the merge with 12 such violations, while
  `tb_top_reset_mem_alone` passes by phase. The new test holds the check off until the next
  refresh; the older mem-reset tests do not.
- At 16 rows the queued live frames reach the core back to back after the stall, and the core
  drops one profile by design, so `tb_top_ring_relocation` does not check that every frame that
  entered the core left as a profile.
- The second finding of the commit-pipeline model (the ring update acting on `take` while the
  writer acts on `take_q`) has no top-level test; the release of the reader's head would have to
  fall inside the four or five decision clocks.
- A capture of exactly 405 frames (live ring in slots 405 to 408) is not run at the top level.
