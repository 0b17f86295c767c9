# Control unit out of context at 5ba375d

At 0275e3e the control unit missed its control clock with the copy regions (63.1 /
66.1 MHz against 73.3) and its processing clock (112.2 / 113.7 MHz against 133.3).
Both worst paths had a cause in the logic, not only in the distance between the
regions.

On the control clock the voted `stamp_turn` of the accept voter chose one of eight
stamps and their pending bits in `control_unit`, and the chosen stamp and
`stamp_event` went straight back into the copies' next state. A cycle crossed the
copy regions and the voter band five times. 5ba375d chooses the stamp of the next
turn one cycle ahead, outside the copies, and keeps the turn it was chosen for. The
copies take the stamp only when their voted turn equals that turn, so the voted turn
now reaches a 3-bit compare. A stamp waits at most one cycle longer in its crossing.

On the processing clock the schedule's slot age (the timebase minus the slot's start
stamp) and its due compares were two carry chains in one cycle. The age is now
registered as the age of the next cycle, so the due flags keep their timing, and a
newly loaded slot waits one more cycle before it can fire.

The run was `bash tb/tmr/place.sh 1 2` (heap placer, router2, copy regions on seeds 1
and 2 and one run without regions on seed 1), Yosys 0.69 and nextpnr-ecp5 0.11.1.

| Clock | Target (MHz) | 0275e3e seed 1 / 2 | 5ba375d seed 1 / 2 | 5ba375d without regions |
| --- | --- | --- | --- | --- |
| control | 73.3 | 63.1 / 66.1 | 82.0 / 79.8 | 85.0 |
| processing | 133.3 | 112.2 / 113.7 | 144.3 / 134.0 | 156.2 |
| SRAM | 200 | 186.5 / 221.2 | 214.0 / 246.9 | 208.2 |
| capture 0 | 160 | 275.2 / 267.7 | 226.2 / 206.6 | 163.7 |
| capture 1 | 160 | 236.6 / 219.4 | 163.9 / 242.8 | 233.6 |

Every clock meets its target on both seeds with the regions, and no hold violation
was reported. The placement check passes on both seeds (every copy and voter cell
inside its rectangle) and fails on the run without regions with 24 errors, as it
should.

```
control_clock control.copies[2].copy.accept_state -> control.accept_voter.voted: 1.84 ns logic, 10.36 ns routing (seed 1)
processing_clock timing.firing_index -> timing.firing_index: 2.02 ns logic, 4.91 ns routing (seed 1)
```

The worst control path is now one route from a copy to the voter band. The worst
processing path is the schedule's choice of the firing event.

`bash tb/control/run.sh` passes all ten scenarios and fails each on its bad input, and
`bash tb/tmr/run.sh` passes 2,685 upsets with 2,685 repairs counted and fails both
planted faults. The top-level cases were not run on this commit alone. The
capture 0 clock of the run without regions has 3.7 MHz in hand, less than
before, and this run does not show whether that is the placement or the logic.
