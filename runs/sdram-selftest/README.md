# SDRAM Self-Test Against Planted Board Faults

## Runs

The self-test harness (`make unit-mem`, tb_sdram_selftest) runs sdram_ctrl
and the SDRAM pins with the testbench's SDRAM model and a reference of the
four phases written from the Design Specification, Section 17.8, on the
healthy model and on planted faults, at stride 6. At commit 69dfd85
`make selftest-whole` ran the whole array at stride 0 and
`make tb-sdram-faults` ran six faults at the top level, both with other
work on the machine.

```
       68722932 cycles from state 2 to 3, 1171 of them in phases 0 and 1
ok   time 68722932 cycles within 1% of 68727889 (-0.007%)
PASS tb_selftest_dq_stuck0
PASS tb_selftest_dq_stuck1
PASS tb_selftest_dq_short
PASS tb_selftest_addr_stuck1
PASS tb_selftest_addr_short
PASS tb_selftest_bank_open
```

| Check                                     | Result                                                       |
|-------------------------------------------|--------------------------------------------------------------|
| Harness cases at stride 6                 | 22 of 22, 207 checks; every result field equal to the reference, the faulty lines named, no protocol violation but the one MODE violation of a bank line held high |
| Stride 6 time                             | 1,664,102 cycles against 1,663,351 (+0.045%)                 |
| Whole array, stride 0                     | 68,722,932 cycles (0.687 s) against 68,727,889, bound 0.697 s |
| Phases 0 and 1                            | 1,171 cycles against about 1,200                             |
| Planted faults in the harness and DUT     | 26 of 26 caught (`make -C tb/unit/mem selftest-plants`)       |
| Top-level fault cases                     | tb_selftest_addr_stuck0 (BA1) in tb-short, six more in tb-sdram-faults, all pass |

## Two corrections of the specification

The first run of the harness failed four cases with the DUT equal to the
reference, because two claims of Section 17.8 did not hold.

- Phase 0 wrote its four bursts at words 0 to 31, which drive A3 and A4,
  so a fault on either line failed phase 0 (data mask FFFF) and the
  address mask was not counted. Phase 0 now writes each burst at words 0
  to 7 and reads it back before the next, so no address line moves in it,
  and A3 and A4 are named (0x001008 and 0x002010).
- A bank line held high reaches MODE REGISTER SET, where it must be 0. The
  SDRAM model now counts that command as its own violation and loads the
  mode word from the address lines, and Section 17.8 states that a device
  which does the same names bit 22 or 23, while one that selects another
  mode register fails as for a broken mode word. The BA-high cases require
  exactly that one violation.

## Not run

The harness runs the test with the imaging and capture clients idle, so a
start that waits for a map record or drops maps in their slots is run only
by the top-level cases. The 0.697 s bound was never seen failing. Faults
that change the mode word or A10 are outside the list, as the
specification allows.
