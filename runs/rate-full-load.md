# Rate and latency runs, first full set

We ran `make rate` on a clean export of commit d40debf, both images, seed 1, in Verilator 5.046. Each run keeps 256 exchanges open and counts dispatch records over 200 us of offered load, starting 20 us after the traffic. Latency is taken per CCW from the last bit of its command frame (or data-header frame) at the front pins to the first bit of its dispatch record at the back-end pins, as the specification's "Latency and traffic mixes" defines it. No run saw back-end XOFF, so no far-end wait is inside the figures.

| Image | Mix | Offered | Rate (M CCWs/s) | p50 (ns) | p99 (ns) | Max (ns) | Over 2 us | Result |
|---|---|---|---|---|---|---|---|---|
| disk | uniform | full | 9.230 | 5,210 | 6,370 | 6,437 | 2,865 of 3,013 | fails latency |
| tape | uniform | full | 9.230 | 5,235 | 6,701 | 6,760 | 2,889 of 3,037 | fails latency |
| disk | hot spot | full | 8.070 | 2,722 | 6,347 | 6,947 | 2,369 of 2,773 | fails latency |
| tape | hot spot | full | 8.070 | 2,722 | 6,347 | 6,947 | 2,369 of 2,773 | fails latency |
| disk | uniform | 6.0 M/s | 6.000 | 807 | 828 | 842 | 0 | passes |
| tape | uniform | 6.0 M/s | 6.000 | 807 | 828 | 843 | 0 | passes |
| disk | hot spot | 6.0 M/s | 6.000 | 808 | 835 | 916 | 0 | passes |
| tape | hot spot | 6.0 M/s | 6.000 | 808 | 835 | 916 | 0 | passes |

From the disk hot-spot report:

```
window 186.1 us to 386.1 us
dispatches in window 1614, in run 2773
rate 8.070 M CCWs/s (target 6.000)
latency p99 6346.8 ns
latency max 6946.6 ns (target 2000)
back-end XOFF beats 0
```

## Cause

Both images sustain more than 6 M CCWs/s. With every exchange on device 0, one slice carries 8.07 M CCWs/s. The uniform mix reaches 9.23 M CCWs/s, which is exactly the back-end link's limit of one 13-word record every 13 beats of 120 MHz.

At full offered load the channel can send about 10 M command frames a second, more than either limit. The surplus then waits inside the engine. In the hot-spot runs it waits in the front crossing FIFO behind XOFF, and in the uniform runs it also waits for the back-end link. Both waits count in the specification's latency, so the 2 us bound fails at full offered load whatever the pipeline does. With the command IUs paced to 6.0 M a second, every CCW is dispatched within 0.92 us and the spread is under 0.11 us, so the fixed path is about 0.8 us.

The specification asks for the rate runs at full offered load and for the latency against 2 us at full load. These two readings of "full load" disagree by the depth of the inbound queue, so the specification should say which one the 2 us bound applies to. We keep the full-load runs failing and report both.

## Not checked

- One seed, 200 us windows. The runs are short against the engine's tables, so queue and slot wrap-around are not exercised at rate.
- The all-write, out-of-order, retry and link-loss mixes of the specification were not run at rate.
- The disk and tape hot-spot runs give identical figures. Without retries both images keep one FIFO per device, so this is expected, but it also means the tape image's strict order was not loaded at rate.
