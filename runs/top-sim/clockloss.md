# Departures while the left side is lost

`clock_loss_left` stops the left side's forwarded clock with the same pattern that
`clock_loss` uses on the right. At 96678c3, `bash tb/top/run.sh clock_loss` ended
`38 passed, 1 failed`, the failure the listed `clock_loss_left departure_offset`:

```
line 2 pulse 1002: 284 bytes at 2338.505 us, offset 950.308 us, flags 0002, ...
line 3 pulse 1003: 628 bytes at 2838.530 us, offset 950.323 us, flags 0002, ...
line 4 pulse 1004: 1052 bytes at 3338.530 us, offset 950.313 us, flags 0002, ...
line 5 pulse 1005: 1228 bytes at 3838.555 us, offset 950.328 us, flags 0002, ...
line 7 pulse 1007: 828 bytes at 4838.455 us, offset 950.208 us, flags 0002, ...
departure offset 950.2082 to 950.3728 us, spread 164.7 ns
```

Every line with an early offset is a line without the left side, and line 7 is the
worst.

## Cause

We bound a display onto the voted acceptance state of `control_tmr` for one run
(not committed) and printed each accepted start:

```
probe 1390.275 us: accept found 10 left_start 88687 right_start 7621 start 7616 offset -5 valid 1
probe 3890.094 us: accept found 10 left_start 76536 right_start 126554 start 126537 offset -17 valid 1
```

With only the right side found, the start is the right side's earliest stamp plus
the side offset, 5 cycles learned at line 1 and 17 cycles learned at line 6. That is
the rule of "Accepting an interval start" in the specification, and the design
follows it. The bench, however, took the earliest counted start of header as the
interval start, which for these lines is the right side's. The left clock runs at
+30 ppm and the right at -20 ppm, so the left side leads by 45 ns at line 1 and by
170 ns at line 6, and the departures looked early by that much. The right side
trails, so its loss brings no correction, and `clock_loss` passed. No crossing,
synchronizer, serializer or framer path is involved. The schedule fires every
departure at START_DEPART from the start that the copies accept.

The offset also goes stale while the side is lost, because the two sides part by
25 ns an interval at 50 ppm. Against the right-side case, whose starts follow the
left side, the same lines left 0, 50, 75, 100 and 50 ns later (2338.505, 2838.530,
3338.530, 3838.555 and 4838.455 us against 2338.505, 2838.480, 3338.455, 3838.455
and 4838.405 us), in steps of the 25 ns output word.

## Fix

The bench (8e7a8a6) now keeps each side's earliest launch and applies the side
offset of the last line with both sides whenever the missing side was the earlier
one then, as the specification states. No RTL file changed. A line whose start is
moved prints it:

```
line 2: start moved by the side offset, -44.5 ns
line 7: start moved by the side offset, -169.8 ns
```

The specification now says that the departure latency counts from the corrected
start, and how far a stale offset moves it. At 4e55b57, with the miss no longer
listed, `bash tb/top/run.sh clock_loss` ended `39 passed, 0 failed` in 1,487 s of
simulation wall time (both cases at 4.1 us/s). `JOBS=2 bash tb/top/run.sh short` on
the same tree ended `101 passed, 0 failed` in 1,640 s, against 100 passed and the
listed miss in the CI run of 8acf54a. Its other cases spread their departures over 19.9 ns (short,
resets, weights) and 15.1 ns (scrub). None of their lines lacks the left side, so the
bench change leaves their starts as they were.

| Run | `clock_loss` | `clock_loss_left` |
| --- | --- | --- |
| 96678c3, `bash tb/top/run.sh clock_loss` | 950.3529 to 950.3778 us, 24.8 ns | 950.2082 to 950.3728 us, 164.7 ns (listed miss) |
| 8e7a8a6 with the probe, `clock_loss_left` alone | not run | 950.3524 to 950.3780 us, 25.6 ns, every check passes |
| 4e55b57, `bash tb/top/run.sh clock_loss` | 950.3529 to 950.3778 us, 24.8 ns | 950.3524 to 950.3780 us, 25.6 ns |

## Not checked

The bench does not measure the stale offset. A check against the lost side's own
timing would have failed the four-interval loss at about 120 ns of spread, and the
design has no way to follow the drift of the two clocks while a side is away. The
bench does not model that a processing reset clears the offset, and no case loses a
side after one.
