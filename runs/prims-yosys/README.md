# Gate-Level Test with the Yosys Block RAM Model

## 1. Run

The gate-level smoke test was run twice on the synthesized netlist of
release 2.0 (commit 0340234, JSON sha256 01cc056c8c712c3a…), once with the
project models and once with the Yosys DP16KD in their place. Both runs used
the Yosys models of LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4, and the
project models of MULT18X18D and ODDRX1F, which the installed Yosys 0.69
declares as black boxes. The DP16KD and CCU2C models were those of the
commit that adds this record.

```
make gate GATE_JOBS=2 GATE_NETLIST=build/netlist-main/acam_top.json
make gate GATE_PRIMS=yosys GATE_JOBS=1 GATE_NETLIST=build/netlist-main/acam_top.json
```

The netlist was copied from the build of release 2.0 into a folder without
a make rule, so that neither run synthesized the RTL again.

## 2. Results

The run with the project models passed. The run with the Yosys DP16KD
failed at the first read-back of a register held in block RAM and sent no
map.

```
project models:
NOTE   tb     simulated 14.524 ms in 914.7 s, 34697 PDM periods since the last restart
RESULT maps checked 2, capture records checked 0, register reads checked 13
RESULT SDRAM commands ACTIVE 4 READ 56 WRITE 56 REFRESH 1887, CAS latency 2, burst 8
PASS build/tb/tb_gate (0 failures)

Yosys DP16KD:
ERROR spi        1777.700 us  register read: geometry word 2 read 0
ERROR spi        3512.300 us  register read: weight table read-back: CAL_WEIGHT word 0 read 0x00000000, expected 0x00008000
NOTE   tb     simulated 16.335 ms in 817.5 s, 40356 PDM periods since the last restart
RESULT maps checked 0, capture records checked 0, register reads checked 13
RESULT SDRAM commands ACTIVE 0 READ 0 WRITE 0 REFRESH 2123, CAS latency 2, burst 8
FAIL build/tb/tb_gate (7 failures)
```

The figures of the two runs are compared below.

| Figure                     | Project DP16KD       | Yosys DP16KD         |
|----------------------------|----------------------|----------------------|
| Build, Verilator jobs      | 818 s, 2             | 1145 s, 1            |
| Simulated, wall time       | 14.524 ms, 914.7 s   | 16.335 ms, 817.5 s   |
| Maps checked               | 2                    | 0                    |
| SDRAM writes and reads     | 56 and 56            | 0 and 0              |
| Failures                   | 0                    | 7                    |
| Result                     | pass                 | fail                 |

## 3. Cause

The Yosys DP16KD holds only its ports and parameters, so every DOA and DOB
output is undriven and reads as zero in Verilator. The geometry and weight
read-backs therefore return zero, the map FIFO delivers no record, and the
case runs until the PDM stimulus ends. The run shows nothing about the
project model, because the installed tools give no DP16KD behaviour to
compare it with at gate level. The two readings of DP16KD are compared in
`make prims-check` instead, through the Yosys memory mapping of five test
memories (ACAM Top-Level Testbench, Section 8.2).

## 4. Collisions Reported

With the project model, the collision count of the model reported a read and a
write of one word through both ports at one edge in four instances, each
once (the first of each instance is printed).

| Instance                      | Clocks              | First report   |
|-------------------------------|---------------------|----------------|
| registers.geometry_ram        | clk_fe              | 0 ns           |
| registers.weight_ram          | clk_fe              | 0 ns           |
| scheduler.geometry            | clk_fe and clk_bf   | 2.08 µs        |
| video.line_ram                | clk_host            | 13.014 ms      |

These blocks are inferred, and the synthesis log of release 2.0 holds no
read-first emulation, so the netlist takes the block's own result at such an
edge. The gate-level test passed with the old word that the model returns.
Whether any of these reads is used was not examined, and the totals per
instance were not recorded. On the RTL, where only the DP16KD instances
that the RTL names use the model, tb_basic and tb_reset_bf passed and
reported no collision, and `make unit-bf` passed with none.

## 5. Not Run

The capture path, resets in mid-traffic and drift are outside the gate
case. The routed netlist with its spares and hold buffers was not
simulated.
