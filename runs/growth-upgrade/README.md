# Unit Growth of the Upgrade Image

## Run

`make growth` at commit c6c2952, which synthesizes the shipping image from
its release commit 4afe9ff and the working tree with one flow
(`synth_ecp5 -nowidelut`, the counted units kept as hierarchy, the rest
flattened) and counts each instance in LUT sites (LUT4 + 2 CCU2C + 6
TRELLIS_DPR16X4). Each fe_unit is cut at the wire cic_rounded: the cells in
its transitive fan-in are the capture and CIC, the rest is the heterodyne
unit (droop FIR, mixers, band filters and band decimation). The parts added
up to the whole fe_unit in 4 of 4 instances of both builds.

```
Unit             Build     Count    LUT4  CCU2C   DPR   Sites      FF  EBR MULT  Growth  Verdict
generator even   shipping      6   274.0   65.0  43.0   662.0   374.0  1.0  1.0
generator even   upgrade       6   273.0   79.0  46.0   707.0   636.0  1.0  3.0   +6.8%  within 10%
generator odd    shipping      6   275.0   78.0  43.0   689.0   375.0  1.0  1.0
generator odd    upgrade       6   274.0   85.0  46.0   720.0   636.0  1.0  3.0   +4.5%  within 10%
focus_setup      upgrade       1    13.0   26.0   0.0    65.0   279.0  0.0  2.0
calibration_unit upgrade       1    96.0   27.0   0.0   150.0   578.0  1.0  2.0
heterodyne       shipping      4   438.8  100.0   0.0   638.8   584.0  2.0  3.0
heterodyne       upgrade       4   436.0  102.8   0.0   641.5   584.0  2.0  3.0   +3.0%  within 10%
capture and CIC  shipping      4   692.0  852.0  20.0  2516.0  1415.0  0.0  0.0
capture and CIC  upgrade       4   692.0  852.0  20.0  2516.0  1415.0  0.0  0.0   +0.0%
PASS growth within 10% for generator even, generator odd, heterodyne
```

## Cause and change

The first calibration design weighted the band outputs inside every
heterodyne unit on the free cycles of the mixer multiplier. Counted with
the cut at the CIC output, it grew the heterodyne unit from 638.8 to 820.0
LUT sites (+28.5%), mostly the exact sum of the product pair, the limit of
y and the operand selects. The earlier count, which took fe_unit whole,
passed it at +5.8%, so the measure was corrected to the unit grouping of
the requirements before the redesign. The weights now sit in one
calibration unit on the ring write path, shared by the four front-end
units (150 LUT sites, 2 MULT18X18D, 1 EBR against 712 LUT sites and 4 EBR
for four in-unit copies), and the heterodyne units are those of the
shipping image.

| Unit            | In-unit weights (9ebc2fb) | Shared unit (c6c2952) |
|-----------------|---------------------------|-----------------------|
| Heterodyne unit | 820.0 sites, +28.5%, over | 641.5 sites, +3.0%    |
| Calibration     | inside the four units     | 150 sites, own unit   |

## Not covered

The heterodyne figure moves by up to 3% between runs with its RTL
unchanged, because the whole image is mapped at once. The focus setup and
calibration units have no shipping counterpart and no limit.
