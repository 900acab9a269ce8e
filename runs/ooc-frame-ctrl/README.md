# Frame sequencer out of context

`frame_ctrl` alone, RTL of 1cb437f (whole luma rows, frame-start flag, room
check against the write FIFO level, entry-count bad lines), with the flow's
own target:

```
echo rtl/frame_ctrl.sv > $RUN/frame_ctrl.f
make -f flow/flow.mk BUILD=$RUN ooc UNIT=frame_ctrl UNIT_FILES=$RUN/frame_ctrl.f SEED=1
```

| Seed | clk (MHz) | Target | Result |
|---|---|---|---|
| 1 | 164.47 | 120.00 | pass |
| 2 | 162.50 | 120.00 | pass |

Both seeds keep more than a third over the 90 MHz core clock.
