# Calibration Timing and Growth Record

## Run

The calibration RTL (Design Specification, Section 16.3) was timed out of
context with `flow/ooc.py --build build/ooc fe_unit reg_file front_end`
(the units of `make ooc`, clk_fe at 66.7 MHz, seed 1) and counted with
`make growth` (flow/unit_counts.py) against the shipping image of commit
4afe9ff. ooc.txt and growth.txt beside this record hold the tool figures
of commit b8955f5.

## Results

The first timing of fe_unit, on commit 84eb094, met its target at
132.3 MHz. Its limit ran from the unregistered output of the weight EBR
(4.26 ns clock to output) through the part select and the operand select
into the B input of the mixer multiplier:

```
clk-to-q  4.26  4.26 Source weights.0.0.DOB15
logic     0.18  6.78 Source mix_multiplier.b_LUT4_Z_11.F
setup     0.04  7.56 Sink mix_multiplier.multiplier.B15
```

The weight is now read two cycles ahead of its product and registered
once more in the fabric (commit b8955f5), which brings fe_unit back to the
figure of the shipping unit. The figures are listed below.

| Unit      | Clock  | Target MHz | Shipping (f4e3a97) | 84eb094 | b8955f5 |
|-----------|--------|------------|--------------------|---------|---------|
| fe_unit   | clk_fe | 66.7       | 151.7              | 132.3   | 151.8   |
| front_end | clk_fe | 66.7       | 120.9              | 110.0   | 117.3   |
| reg_file  | clk_fe | 66.7       | 213.5              | 108.3   | 108.3   |

The reg_file limit is the calibration mark: the unregistered output of the
shadow weight EBR, the unity select of the clear, the part select and the
18-bit compare with the written part, 9.23 ns in all, which leaves 5.8 ns
of slack at 66.7 MHz.

The growth count is given below per instance.

| Unit    | Build    | LUT4   | CCU2C | DPR | Sites  | FF   | EBR | Growth |
|---------|----------|--------|-------|-----|--------|------|-----|--------|
| fe_unit | shipping | 1131.2 | 952.0 | 20  | 3155.2 | 1999 | 2   |        |
| fe_unit | b8955f5  | 1246.8 | 980.5 | 20  | 3327.8 | 2699 | 3   | +5.5%  |

## Not checked

The whole device was not placed and routed with the calibration RTL, so
clk_fe at 50 MHz in context is not shown here.
