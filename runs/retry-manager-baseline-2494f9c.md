# Park and command-retry manager baseline, release 1.1 (2494f9c)

This is the fixed baseline against which the tape chain replay's growth is judged. `park_retry_manager` has no image parameter at this release, so its out-of-context netlist is the same for both images.

## Out of context, by the committed script

`make engine-ooc ENGINE_OOC_TOP=park_retry_manager ENGINE_OOC_SEEDS="3 4"` ran in its own build folder of a clone of 2494f9c; seeds 1 and 2 come from the `engine-ooc` target of the release run (runs/release-1.1-2494f9c.md). Yosys (`synth_ecp5 -nowidelut`, `stat`) and nextpnr at 100 MHz, `--placer static`:

| Count | Release 1.1 (2494f9c) | Release 1.0 (9b6cfd5) |
|---|---:|---:|
| LUT4 (Yosys) | 2,199 | 1,752 |
| LUT RAM, DPR16X4 (Yosys) | 17 | 17 |
| CCU2C (Yosys) | 229 | 214 |
| FF (Yosys) | 2,280 | 1,769 |
| DP16KD (Yosys) | 12 | 8 |
| LUT4 and LUT RAM (nextpnr) | 2,945 | 2,468 |
| Fmax seed 1 (MHz) | 108.39 | 105.69 |
| Fmax seed 2 (MHz) | 115.33 | 100.23 |
| Fmax seed 3 (MHz) | 116.43 | 105.49 |
| Fmax seed 4 (MHz) | 111.04 | 103.37 |

The requirement's tenth is taken of the Yosys LUT4 and LUT RAM count: 2,199 LUT4 and 17 DPR16X4 here. The growth from release 1.0 is the front-loss count rule and the park status hold (runs/front-loss-count-ooc.md, runs/park-status-hold.md): the four extra DP16KD hold the acknowledgement tags' counts.

## In the routed images, by hierarchy

`flow/unit_resources.py` on the routed runs of the release, with release 1.0's committed-seed runs beside them:

| Image and run | LUT4 | LUT RAM | FF | DP16KD |
|---|---:|---:|---:|---:|
| disk seed 4, release 1.1 | 2,135 | 68 | 2,296 | 12 |
| tape seed 1, release 1.1 | 2,138 | 68 | 2,296 | 12 |
| disk seed 4, release 1.0 | 1,880 | 68 | 1,796 | 8 |
| tape seed 1, release 1.0 | 1,729 | 68 | 1,796 | 8 |

The routed count differs from Yosys's because synthesis optimizes across the unit's ports in the image and the packer adds feed-through LUTs. This record does not change after release 1.1.
