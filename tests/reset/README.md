# Four-state reset simulation

We check that reset alone brings every control output of `dirslice` to a
known value, with every other input held at X. `make -f tests/reset/reset.mk
reset-sim` runs it in Icarus Verilog and takes about 30 s (Yosys 2 s,
`iverilog` 22 s, `vvp` 6 s for 1.16 us of simulated time). The log is
`build/reset/reset.log`, and the run passes when its last line is
`RESET PASS`.

## What is simulated

Icarus Verilog 13.0 with `-g2012` cannot read the RTL. A concurrent assertion
(`assert property`) stops it before elaboration with `sorry:
concurrent_assertion_item not supported`. With assertions left out
(`-gno-assertions`) elaboration fails with 112 errors on 32 lines:

| error | lines |
|---|---|
| `This assignment requires an explicit cast`, an enum variable assigned a `?:` of two of its constants (`state <= cfg_enable ? ON : OFF`) | `ds_init` 92, 119, 130 |
| `Array index expressions must be constant here`, a variable index into the outer dimension of a packed array of two or more dimensions followed by a further select, read or written (`line[i][5:0]`, `write_mask_next[m][g] = ...`) | `ds_fill` 134, 200, 297, 324, 382, 427, 521; `ds_mb` 171, 190, 384, 416, 457; `ds_tag_array` 112, 114, 116, 119, 120, 121; `ds_wq` 77, 84, 145, 146, 160, 162, 163, 183, 184, 197, 209 |

The other messages on those lines (`Unable to elaborate r-value`, a
zero-width concatenation at `ds_wq` 146) follow from the second kind. On a
small module Icarus accepts `a[i]` and `a[2][i +: 4]` but rejects `a[i][3:0]`
and `a[i][1]`. The 73 `sorry` messages about constant selects in `always_*`
processes are warnings. `make -f tests/reset/reset.mk reset-rtl-read` runs
Icarus on the RTL itself and lists the rejected lines again. It fails for as
long as they remain.

The target therefore reads the RTL and the macro models with Yosys
(`read_slang`), replaces the bitwise multiplexers that `write_verilog` cannot
print (`bwmuxmap`) and writes one flat Verilog module, which Icarus
simulates. Processes become multiplexers and flops in that form. A
multiplexer with an X select gives X wherever its inputs differ, while an RTL
`if` with an X condition takes the `else` arm, so the form is at least as
pessimistic as the RTL and a clean result holds for the RTL too. The RTL's
assertions come through as immediate assertions, and one that fails also
fails the run.

## Sequence

Both clocks run as in the testbench (1.111 ns and 10 ns, the ring clock
started 3.173 ns later). Pins change a quarter period after a rising edge.
Reset lengths are the minimum of the interface specification, section Reset.

| step | pins | inputs held at X |
|---|---|---|
| power-on | both low from time 0; `ring_rst_n` for 4 `ring_clk` edges, `core_rst_n` released with it | every input except the clocks, the resets and `scan_en` (0) |
| core reset alone | `core_rst_n` low for 4 `core_clk` edges | core handshake inputs, from the falling edge before the third low edge |
| ring reset alone | `ring_rst_n` low for 4 `ring_clk` edges | `ring_in_valid`, likewise |

In each step the handshake inputs (`ha_req_valid`, `mc_req_ready`,
`mc_rdata_valid`, `mc_wdata_ready`, `ring_in_valid`) go to 0 on the falling
edge before the third high edge, the first edge at which the slice takes an
input. Every data input stays X throughout. Each step then runs 200 core and
30 ring cycles.

## Checks

Outputs are sampled 10 ps before every rising edge of their clock.

| outputs | rule |
|---|---|
| `ha_rsp_valid`, `ha_fill_valid`, `mc_req_valid`, `mc_req_write`, `mc_rdata_ready`, `mc_wdata_valid`, `scan_out` (core); `ring_out_valid` (ring) | never X or Z from the edge after the third low edge of the first reset to the end |
| the same less `mc_req_write` and `scan_out` | 0 from the third low edge until the third high edge |
| `ha_rsp_data` | known in the slot of one request with all bits 0, sent after each step |
| `ring_out_data` | known, with done set, for reads of the four registers, sent after each step |

The data buses `ha_rsp_data`, `ha_fill_data`, `mc_req_addr`, `mc_wdata`,
`ring_out_data`, `mesh_we_out` and `mesh_ew_out` are otherwise not checked.
`ring_out_data` is loaded from `ring_in_data` in every ring cycle and has no
reset, so it is X whenever its input is. The request and the register reads
are the only known inputs, and they show configuration that no control output
reveals while the slice is idle.

## Results

On the RTL of commit a546ac2 and on the later RTL with the retry-order
change of `ds_req_pipe`, the run passed: 1,039 core and 113 ring samples
checked, 42 and 8 of them inside reset windows, 3 responses and 12 register
reads known. With 3 low edges per reset it also passed.

Runs that failed, as they should:

- A copy of the RTL in which `wdata_valid` of `ds_mcif` has no reset failed
  with 1,081 errors, the first `mc_wdata_valid unknown before core edge 4`,
  the first sample after the third low edge.
- With 2 low edges per reset no sample falls inside the ring's reset window
  and the register reads came back unknown.
- With `RESET_ARGS=+power_on_core_low=4` the core pin is released after its
  own 4 edges at power-on, 4.7 ns in, while the ring side is reset only at
  its third edge at 28 ns. The core's handshake then ran against ring flops
  that had not been reset, and its configuration and init state became X.
  No control output showed it until the request probe got an unknown
  response, followed by X on `mc_req_valid` and a failing `write_only_on_hit`
  assertion (132 errors). The start was clean from 16 core edges on (core
  released at 18 ns).

The last case matters for silicon, where those flops start at random values
and the core could apply a ring write that was never sent. The interface
specification lets either reset be asserted alone at any time but gives no
order at power-on. The testbench releases both pins together, and this run
releases `core_rst_n` with `ring_rst_n`.

Not covered here: internal state that reaches no port, scan (`scan_en` is
0), the netlist, and other clock phases.
