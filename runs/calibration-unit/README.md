# Calibration Unit Record

## Runs

The figures below come from the RTL of commit 6bbe5da. The calibration unit
was checked alone and on a tree in which acam_top passes the four ring
streams of the front end through the unit to the beamformer, takes written
from the unit and adds its saturation output to FE_SATURATION, with the
register file of commit 84eb094 driving the weight copy after every
front-end reset.

| Run | Command | Result |
|---|---|---|
| Unit testbench | `make unit-fe` | PASS, 3,261 writes, 1,541 saturations, 42 rounding ties, 0 copy cycles on a weight read |
| Planted copy fault | `Vcalibration_unit --late-copy` | FAIL as required, 250 copy cycles met a weight read |
| Planted model fault | `Vcalibration_unit --model-error` | FAIL as required, one word of microphone 17 differs |
| Unit counts | `flow/unit_counts.py` on the wired tree | calibration_unit 96 LUT4, 27 CCU2C, 150 sites, 578 FF, 1 EBR, 2 MULT |
| Out of context | `flow/ooc.py calibration_unit`, seed 1 | 173.9 MHz against 66.7 MHz, 160 TRELLIS_COMB |
| CCU2C model | tb/prims/CCU2C.sv against the Yosys cell model, Icarus | equal on all 512 inputs for two settings; a model with generate and carry swapped gave 384 mismatches; a one-off run, not yet in `make prims-check` |
| Top level | tb_basic, tb_reset_fe, tb_full_scale, tb_unity on the wired tree | maps equal to the model in all four |
| Four-state | `make fourstate` on the wired tree | PASS |

## Shared unit against weights in every heterodyne unit

Weighting inside fe_unit on the free cycles of the mixer multiplier was
synthesized alone (`synth_ecp5 -nowidelut`) against the shipping fe_unit.
It grew each unit by 122 LUT4, 28 CCU2C, 664 FF and one EBR. The shared
unit pays for the sum, rounding and limit once.

| Structure | LUT4 | CCU2C | Sites | FF | EBR | MULT |
|---|---|---|---|---|---|---|
| Weights in four fe_unit | 488 | 112 | 712 | 2,656 | 4 | 0 |
| One calibration unit, generic adder (commit 3884b6f) | 131 | 27 | 185 | 578 | 1 | 2 |
| One calibration unit, CCU2C chain | 96 | 27 | 150 | 578 | 1 | 2 |

Written as a sum with the second product inverted under a control, the
adder took 35 LUT4 beside its 18 CCU2C, because Yosys inverts the operand
in LUTs and passes only a constant to the C input of the carry cells, and
a select between a sum and a difference took two chains. The chain is
therefore built from CCU2C cells whose C input takes the subtract control,
as the Yosys adder map does for a constant. Of the 96 LUT4 left, 34 form
the OR of the four operand registers, 17 select the limit and about 14
detect it, and 9 select the copy or read address of the weight table.

## Notes

The tb.mk comparison of tb_unity with the shipping model reports
`differ`, because header word 14 carries the calibration flag in the
upgrade. The two maps differ in that word only, and the RTL matches the
upgrade model. A weight change at an apply was not run at the top level,
because the copy at a map start is issued by the map scheduler, which this
tree does not yet have. No full-chip place and route was run with the unit.
