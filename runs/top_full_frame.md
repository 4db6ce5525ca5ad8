# Top level at full frame size

The top-level testbench (`tb/top/tb_top.sv`) with the whole design at COLS 2048 and ROWS 128,
the FPGA cell wrappers, Verilator 5.046, outside CI. The case is generated at full size:

```
python3 tb/top/gen_top_case.py 128        # writes tests/cases/top_sequence_rows128
ROWS=128 TEST_TIMEOUT=7200 tb/top/run.sh tb_top_live_basic tb_top_capture_replay
```

The RTL is that of 4f04a47; the testbench has the latency check described below.

| Test | What it does | Result | Simulated | Wall time |
|---|---|---|---|---|
| `tb_top_live_basic` | live mode, the head sends 16 frames back to back (each of the 4 case frames 4 times); 4 profiles expected | pass: 4 profiles match the model bit for bit, 4 frame-store slots and 4 core input frames with no wrong pixel | 9 ms | 474 s |
| `tb_top_capture_replay` | capture of 4 frames, then replay of the 4 | pass: no profile during capture, 4 replayed profiles match the model, store and core input checked | 9 ms | 498 s |

The build takes about 70 s. The wall times are from runs beside other work on the machine.

## Figures

- **Live latency**, last pixel of a frame to the last datagram of its profile, against 2 ms:
  at most 1,665.2 us. Each case frame is sent four times and all four copies carry the same
  pixels, so the testbench bounds the latency from the first copy (at most) and from the last
  copy that ended before the profile (at least, 360.2 us); the profile's `seq` (0, 4, 8, 12)
  names the first copy. The derived budget in the specification's live-latency section is
  1,675.6 us.
- **Replay rate**: the four replayed profiles leave 1,191.0, 1,192.0 and 1,192.0 us apart,
  839 frames/s, the 65,536 core clocks of a frame at 55 MHz. Four frames only; the specification
  asks for eight or more to show the rate, which is not yet run.
- **Live decimation**: one profile for every fourth frame (`seq` 0, 4, 8, 12), as the
  requirements' live mode describes.

```
           533766667 link up, MEM_STATE 00000f01
          2634400033 profile 0: seq 0, mode 1, gaps 0, flags 00
          4374400033 profile 1: seq 4, mode 1, gaps 0, flags 00
          6114400033 profile 2: seq 8, mode 1, gaps 0, flags 00
          7854400033 profile 3: seq 12, mode 1, gaps 0, flags 00
live latency at most 1665.2 us and at least 360.2 us, last pixel to last datagram
frame store: 4 slots checked, 0 with wrong pixels
core input: 4 frames checked, 0 with wrong pixels
PASS tb_top_live_basic
4 profiles match the model, case frames [0, 1, 2, 3]
```

## The latency check

Before this change the check took, for each profile, the last copy of its case frame that ended
before the profile, which gives the least latency the data allows (360.2 us here), not an upper
bound. It now reports both and fails on the upper bound. Seen to fail: with the limit set to
0.1 ms, `tb/top/run.sh tb_top_live_basic` (ROWS 16) failed with `live latency up to 622.6 us`;
with 2 ms it passes at ROWS 16 (at most 622.6 us, at least 325.6 us) and at ROWS 128.

## ASIC cells against FPGA wrappers

```
ROWS=128 TEST_TIMEOUT=7200 tb/top/compare_cells.sh tb_top_live_basic
```

runs `tb_top_live_basic` at ROWS 128 on the ASIC cell models (build 214 s, run 565 s) and on the
FPGA wrappers (449 s) and compares the received profiles: `PASS tb_top_cells_match: 4 profiles of
tb_top_live_basic identical`.

## Not run

The replay rate over eight or more frames, the link-loss recovery at ROWS 128, and
`tb_top_capture_replay` on the ASIC cell set at ROWS 128.
