# Full disk image: placer choice after the engine timing work

We placed the disk image again after the link endpoints got their DCCAs and the slice and classifier were pipelined, to refresh the figures of the shell place-and-route record. Each run used `make pnr-disk SEED=1` from a clean clone, Yosys 0.69 with read_slang and nextpnr-ecp5 0.11.1 with `--no-promote-globals --threads 2` and the pre-place script. None of these runs routed, so this record has no routed figure.

| Run | Commit | Placer | Floorplan regions | Result |
|---|---|---|---|---|
| 1 | 50a9315 | static | yes | no progress in strict legalisation of 64,146 cells for over 35 minutes, stopped |
| 2 | c86951b | static | yes | no progress in strict legalisation of 61,895 cells for 25 minutes, stopped |
| 3 | c86951b | heap | yes | `ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_320$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts` |
| 4 | c86951b | heap | no | placed; routing had about 135,000 of 236,148 arcs left after 16 minutes when the session ended, not finished |

The same static flow with regions had placed and routed the image at 97b06ec in about 30 minutes. The engine has grown since (the classifier's pipeline stages, the slice's merge stage), and the four regions hold the shell only, so the likely cause is the legaliser's search around region edges for carry chains. It was not investigated further. The flow now runs the heap placer without regions by default (`FICON_FLOORPLAN=1` puts them back), because run 4 is the only one that placed.

Placement estimates of run 4, before routing. They are the placer's figures, not timing after routing:

| Clock | Target (MHz) | Estimate (MHz) |
|---|---|---|
| Engine | 75 | 43.08 |
| Register | 50 | 78.91 |
| SRAM | 125 | 140.47 |
| Front TX | 120 | 139.35 |
| Front RX | 120 | 94.60 |
| Back-end TX | 120 | 107.22 |
| Back-end RX | 120 | 165.92 |

```
Info: 	        TRELLIS_COMB:   50648/  83640    60%
Info: 	          TRELLIS_FF:   37870/  83640    45%
Info: 	              DP16KD:     147/    208    70%
Info: 	                DCCA:       8/     56    14%
```

The engine estimate did not move from the 44 MHz routed at 97b06ec, although the classifier alone now places at 78.5 and 82.3 MHz out of context and the slice at 97 to 100 MHz. The engine's worst path in the full image is therefore no longer inside one unit, and it was not reported because the run did not finish. The next run must report it.

## Not done

* No routed figure, no hold figure, no crossing check and no locked tape run at c86951b.
* The committed shell lock is still the one taken at 97b06ec, and the shell has changed since (link endpoint resets and DCCAs, reset sequencer). It must be taken again from the next routed disk run.
