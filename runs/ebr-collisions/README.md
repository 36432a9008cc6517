# Block RAM Port Collisions

## 1. Question

The DP16KD model counts an edge at which one port reads or writes a word
that the other port writes, because the device defines the result of such
a read only on the writing port. The gate-level test of release 2.0 reported
these collisions in four inferred blocks (runs/prims-yosys). Each block was
traced cycle by cycle in the RTL to find whether a read in a collision cycle
ever reaches a register, a port or a decision. The other DP16KD with both
ports on one clock were checked the same way. The beamformer memories in
`rtl/bf` were not examined.

## 2. Result

No collision read is used, so the RTL is unchanged.
The reasons are given in the ACAM Design Specification, Sections 3.6, 4.4,
8 and 16.3. They are summarized below.

| Memory                  | Ports and clocks                    | Collisions that occur                        | Why the read is not used                                 |
|-------------------------|-------------------------------------|----------------------------------------------|----------------------------------------------------------|
| registers.geometry_ram  | host write and read, scheduler read, clk_fe | clear against the reset copy, host write during a copy | registered address compare passes the written word |
| registers.weight_ram    | held write or clear, host or copy read, clk_fe | clear against an idle read, held write against an idle copy read | copy yields to the held write, clear reads give unity |
| scheduler.geometry      | copy write clk_fe, beamformer read clk_bf | copy write against the idle read of word 0 | beamformer takes data only between request and acknowledge |
| video.line_ram          | fill write, send read, clk_host     | fill against a read while idle or blanking   | a line is read only from a half that the fill cannot write |
| front fir_line, band_acc | clk_fe                             | none                                         | fixed schedules never address one word at one edge       |
| calibration.weights     | two write and read ports, clk_fe    | none                                         | the ports always address different parts                 |

The geometry bypass is not an idle precaution. After rst_reg every one of
the 128 copy reads meets the clear of its word, so on the device the active
geometry of map 0 is zero only because the bypass supplies the written word.

## 3. Checks

A checker module of the register file, the map scheduler and the video
port stops the simulation (`$fatal`) when a collision read is taken. The
checkers are in `tb/sim` (`reg_file_collisions.sv`,
`map_scheduler_collisions.sv` and `video_port_collisions.sv`), outside
`rtl/`, because the checks first sat in the RTL under `ifndef SYNTHESIS`,
which shifted source lines that Yosys carries into cell names, so the
netlist no longer matched the one that was placed and routed. Verilator
builds bind the checkers to the modules. Icarus has no `bind`, so
`tb_fourstate`, `tb_spi_regs` and `tb_video_port` instantiate them on the
hierarchy. The gate-level build does not read `tb/sim`.
The map scheduler check is on the window rather than the word, because its
ports are on unrelated clocks: a copy write while a descriptor is
outstanding fails. The register test also gained a load in the cycle of a
held weight write, which must send weight 0 with the written part.

Each check was run on the design and on a planted copy, in `make unit`.

| Planted copy                                 | Testbench         | Design   | Planted copy                                              |
|----------------------------------------------|-------------------|----------|-----------------------------------------------------------|
| reg_file, geometry bypass removed            | tb_spi_regs       | pass     | stops, scheduler took geometry word 0 from the block      |
| reg_file, copy_issue without the held write  | tb_spi_regs       | pass     | stops, weight word 0 read while written                   |
| video_port, fill_free tied high              | tb_video_port     | pass     | stops, line word 286 read while written                   |
| map_scheduler, COMMIT_CYCLE 350              | tb_map_scheduler  | pass     | stops, geometry word 83 written while a descriptor is outstanding |

```
FATAL: ../../../tb/sim/reg_file_collisions.sv:41: reg_file: EBR collision, scheduler took geometry word 0 from the block
FATAL: ../../../tb/sim/reg_file_collisions.sv:53: reg_file: EBR collision, weight word 0 read while written
FATAL: ../../../tb/sim/video_port_collisions.sv:18: video_port: EBR collision, line word 286 read while written
%Fatal: map_scheduler_collisions.sv:18: Assertion failed in TOP.tb_map_scheduler_top.scheduler.collisions: map_scheduler: EBR collision, geometry word 33 written while a descriptor is outstanding
```

## 4. Probe

A scratch copy of the RTL, not committed, printed every collision of the
four blocks with the condition that would take its read. It ran six short
cases, which all passed. The counts are listed below.

| Case                 | geometry_ram (in clear) | weight_ram (taken) | scheduler.geometry (descriptor outstanding) | line_ram (in a line) |
|----------------------|-------------------------|--------------------|---------------------------------------------|----------------------|
| tb_basic             | 129 (128)               | 1 (0)              | 8 (0)                                       | 1 (0)                |
| tb_reset_fe          | 129 (128)               | 1 (0)              | 11 (0)                                      | 1 (0)                |
| tb_reset_host        | 129 (128)               | 1 (0)              | 8 (0)                                       | 2 (0)                |
| tb_reset_pin         | 258 (256)               | 2 (0)              | 13 (0)                                      | 2 (0)                |
| tb_grid              | 129 (128)               | 1 (0)              | 10 (0)                                      | 1 (0)                |
| tb_calibration_mark  | 129 (128)               | 6 (0)              | 14 (0)                                      | 1 (0)                |

Every scheduler.geometry collision was on word 0, where the idle
beamformer reads, and every geometry_ram collision outside the clear was a
host write of word 0 while the idle scheduler port pointed at it.

## 5. Runs

The runs in the table below used the RTL of commit 87d6c3a, which held the
checks inline. The planted copies were first run by hand. The lines of
Section 3 are from the bound checkers, after the move to `tb/sim`.

| Target              | Result                                     |
|---------------------|--------------------------------------------|
| make lint           | pass                                       |
| make unit           | pass, with the four planted copies, 13 min |
| make tb-short       | pass, 18 cases and 4 drift seeds, 23 min   |
| make fourstate      | pass                                       |
| make model-test     | pass, 90 of 90                             |

After the move every file under `rtl/` is byte-equal to commit f5be149,
and `make synth` writes the netlist that was placed and routed. The planted
scheduler copy had to move its commit to cycle 350, because the scheduler
now commits at cycle 130 and the copy at cycle 300 no longer met a
descriptor.

| Target (bound checkers)                              | Result                                          |
|------------------------------------------------------|-------------------------------------------------|
| make lint                                            | pass                                            |
| make fourstate                                       | pass                                            |
| make unit-host                                       | pass, three planted copies stop                 |
| make unit-fe                                         | pass, planted scheduler copy stops             |
| make tb-short, tb_basic, tb_stall and tb_refused     | pass, 3 of 3                                    |
| make synth, sha256 of acam_top.json                  | d807974f1ec7a007b9b90af9d349057b8b1afca2543d6896a01599e97dd30760 |

## 6. Not Run

The gate-level test was not run again, so the DP16KD model still returns
the old word there and the collision count it prints is unchanged. The
simulation clocks of the top-level cases share edges only now and then, so
the scheduler check guards the window and not each pair of edges. The full
`make tb-short` was not run after the move, only three of its cases. The
rings, map banks and carrier ROM of the beamformer were not traced here, and the unit tests of the beamformer and the
gate-level record report no collision in them.
