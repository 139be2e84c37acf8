# Module proofs of asd_top 97 and asd_top 90

Both survivors were taken to module proofs from the RTL, as set up for asd_top 100. Neither is
proved. 97 has a full assume-guarantee chain, and every property that it assumes is proved, but
the final miter proof gave no verdict. 90 gave no verdict with every input free. Every run below
was made in this clone, with at most two model-checker jobs at once, each single-threaded.

## 1 Setup check

The existing setup was run first, as found.

| Command | Verdict | Time (s) |
|---|---|---|
| `make mutant-module-proof-asd_top.100` | PASS | 2.2 |
| `make mutant-module-control-asd_top.100` | counterexample | 1.4 |

## 2 asd_top 97

Verdict: no verdict. The mutant differs from the design at the ports of `asd_factor_expand` in
two ways. Both need inputs that `asd_factor` does not send. Every assumption that rules them out
is proved, but the miter proof under those assumptions did not finish within 600 s and 1,200 s.

### 2.1 Mutant rendering

mutants.rst gives `asd_factor_expand.sv:273`, the load condition of `convert_rows` stuck at 1,
with only convert_rows affected. The table entry `asd_top.97` adds an unconditional load of the
same expression ahead of the `if (!rst_n || convert_start)` on line 273 and empties line 283, so
convert_rows loads `7'd1 + 7'd30 * 7'(zero_multiplicity)` on every cycle and the other registers
of the branch keep the condition. This was checked with a diff of `build/module_proof/asd_top.97/mutant.sv`
against `rtl/asd_factor_expand.sv`. It shows the module's new name, the added line after line 272
and line 283 emptied, and nothing else. The sign-off `mutated.v` was not at hand in this clone, so
the rendering was compared with the text of mutants.rst only.

### 2.2 Counterexamples with free inputs

| Setup | Verdict | Time (s) |
|---|---|---|
| as found, resets free after the first 2 cycles | counterexample | 17.9 |
| resets of at least 2 cycles (`--reset-hold 2`) | counterexample at step 22 | 107.9 |

The first is the one-cycle reset of the earlier report. Its trace was not read again here.

The one-cycle reset is not the only kind. With every reset held for two cycles or more, the model
checker found a second kind, through `restart`. In its trace (`build/module_proof/asd_top.97/proof/engine_0/trace.vcd`
of that run, since overwritten) a conversion with zero multiplicity 2 starts (convert_rows 61 in
both copies). `restart` is then raised at step 16 while `convert_active` is high, which takes the
state back to S_LOAD but leaves the conversion running, because the conversion block resets only
on `!rst_n || convert_start`. A new beat sets one more bit of `degree_valid`, the mutant reloads 1
and the design keeps 61, and `shifted_last` differs at step 22.

### 2.3 Assumptions and where they are proved

Two properties of the inputs rule both kinds out.

| Property at `asd_factor_expand` | Stated in | Proved by | Verdict | Time (s) |
|---|---|---|---|---|
| A reset pulse is low for at least 2 cycles | `--reset-hold 2` of module_miter.py | `make reset-path-proof` | PASS | 0.6 |
| `restart` is high only with `finished`, or on the cycle after a restart that was not in reset | `tests/formal/expand_restart.svh` | `make property-proof-candidate_release` under `make property-proof-expand_finish` | PASS, PASS | 14.8, 7.4 |

The reset rule is that of doc/interface.rst, section 3.2: a pulse on `rst_n` stays low for at least
two rising edges of `clk`. `tests/formal/reset_path.sv` reads `asd_top` with all its units as
boxes, which are then removed, and exposes `reset_top_n` and `reset_factor_n`. With `test_mode` low
it proves that both equal the `rst_n` port four cycles late, and that a fall of either is followed
by a second low cycle when the port keeps the rule. `asd_factor` passes its `rst_n` unchanged to
`u_expand` (rtl/asd_factor.sv, line 188), which was read, not proved. The rule is taken on the
port's values at the rising edges of `clk`. The asynchronous side of the port is not modelled.

`restart` of the expansion is `list_done` of the candidate unit, which is high in C_RELEASE. The
candidate unit enters C_SEND_LIST only from C_IDLE with `expand_finished` high, C_RELEASE only from
C_SEND_LIST, and leaves C_RELEASE one cycle after `expand_finished` falls. So `list_done` is high
for one cycle with the expansion finished and for one more cycle after the restart.
`tests/formal/candidate_release.sv` proves this on `asd_factor_candidate` with every input free,
under one assumption: the expansion stays finished unless it was restarted or reset.
`tests/formal/expand_finish.sv` proves that assumption on `asd_factor_expand` with every input free,
so the chain ends there. Both property proofs run on the module with its clocks ungated as in the
miters (`tests/formal/module_property.py`), with `scan_en` low, and with the reset low for the first
2 cycles and free after that.

The miter proof also carries helper assertions of the design's copy (`tests/formal/expand_convert.svh`).
While a conversion runs and the previous cycle was not in reset, the state is neither S_LOAD nor
S_FINISHED, `top_valid` is low, and the row counts of both copies are equal. `convert_out_last` is
equal in both copies whenever `convert_out_valid` is high. These are assertions, so they would be
proved with the rest.

### 2.4 Proof under the assumptions

| Command | Verdict | Time (s) |
|---|---|---|
| `make mutant-module-proof-asd_top.97 FORMAL_TIMEOUT=600`, both assumptions, no helpers | no verdict, stopped | 600 |
| the same with the helper assertions | no verdict, stopped | 600 |
| the same with the helper assertions, `FORMAL_TIMEOUT=1200` | no verdict, stopped | 1,200 |

An undecided proof is no verdict, so 97 stays argued.

### 2.5 Controls

| Command | Control | Verdict | Time (s) |
|---|---|---|---|
| `make mutant-module-control-asd_top.97` | `asd_top.97.group`, store reads start one group low (line 276) | counterexample | 13.7 |
| `make mutant-module-control-asd_top.97 MODULE_CONTROL_asd_top.97=asd_top.97.control` | one row fewer, `7'd0 + 7'd30 m` (line 283), setup as found | no verdict, stopped by the outer time limit | 900 |
| `make property-control-expand_finish` | assertion without the restart term | counterexample | 9.3 |
| `make property-control-candidate_release` | assumption of the expansion dropped | counterexample | 17.9 |
| `make reset-path-control` | port rule dropped | counterexample at step 6 | 1.0 |

The new control of 97 changes the first group that the conversion reads. Every word whose
polynomial has zero as a root, which S_PREPARE needs before any pass, then gets wrong rows, so the
testbench would see other codewords or failures. That mutant was not run in the testbench. Its
counterexample is the next value of `convert_group`, which the miter holds equal, not a port.

The earlier control, one row fewer, is not unobservable, and `--loose` does not hide it.
`convert_start` is raised only when `zero_is_root`, so the zero multiplicity is 1 to 3 and the row
count is 31, 61 or 91 against 30, 60 or 90. The copies first differ when the 30th row is emitted,
at least 30 cycles after the start of the conversion. `convert_active` is held equal, so its next
value is compared there and would fail. The counterexample is much deeper than those of the
other runs, and the model checker did not reach it within 900 s. It was run only before the
assumptions were added. The earlier report's PASS on this control was not reproduced here, and
its cause was not found.

A bounded run of the same control miter with the SMT engine (`mode bmc`, `smtbmc yices`, depth 70,
in `build/diag97`, not kept as a target) stopped at once with "Assumptions are unsatisfiable" at
step 0. The same miter gives counterexamples in the AIGER flow, so its assumptions are satisfiable
there, but the two flows disagree, and the cause was not found. A proof in the SMT flow of this
setup would be vacuous, so the module proofs must stay on the AIGER flow until this is explained.

### 2.6 Test mode

With `test_mode` high, `u_core_reset_bypass` passes the `rst_n` port straight to the two register
stages, so the partitions see the port three cycles late instead of four, and the release is not
synchronized to `clk`. A pulse that spans two rising edges still reaches the partitions as two low
cycles, but a port change near an edge can leave the first stage metastable. doc/interface.rst,
section 3.4, requires `test_mode` low in functional operation, and the reset path proof holds it
low. Nothing here covers test mode.

### 2.7 Not covered

* The final miter proof of 97 gave no verdict.
* `scan_en` is held low in every proof here (interface, section 3.4).
* The connection of `list_done` to `restart` and of `finished` to `expand_finished` in
  `asd_factor` was read, not proved.
* The first cycles after power-up, before the port reset reaches the partition, can carry any
  values of the reset pipeline. The miter covers them only through its free start state. The
  two loose registers start equal, and both are loaded again in the first reset cycle.

## 3 asd_top 90

Verdict: no verdict.

The table entry `asd_top.90` replaces `.reset (!rst_n),` with `.reset (1'b0),` on line 284 of
`asd_reencode.sv`, the `u_ring_gate` instance, as mutants.rst describes. A diff of
`build/module_proof/asd_top.90/mutant.sv` against the RTL shows that line and the module's name
only. The make variables `MODULE_asd_top.90` and `MODULE_ARGS_asd_top.90` and
`tests/formal/module.asd_top.90.sby` were added. The ring (600 bits in 60 slots) is loose, and
every other register is held equal.

| Command | Verdict | Time (s) |
|---|---|---|
| `make mutant-module-proof-asd_top.90 FORMAL_TIMEOUT=300` | no verdict, stopped | 300 |
| `make mutant-module-control-asd_top.90 FORMAL_TIMEOUT=300`, ring gate open on every cycle | no counterexample, stopped | 300 |

The control is a listed miss: the setup of 90 was not seen to fail within 300 s, so it does not
yet show that it can find a difference. A ring that shifts on every cycle shows only once a later
pass or the evaluation reads `ring[0]`, at least 70 cycles into the factoring, which is deeper than
the other counterexamples here. That control was kept as it is.

The argument of mutants.rst needs the invariant that pass 0 rewrites all 60 slots before pass 1
reads `ring[0]`. It was not written as a helper assertion, and no longer run was made, for lack of
time. The registers file reports the loose ring as one register `ring[0][639:0]`, 64 words of 10 bits
where the RTL has 60. The reading of the array appears to round it up to 64 words. This was not
looked into further, and it does not change which bits are loose.

## 4 Summary

| Target | Verdict | Control |
|---|---|---|
| asd_top 97 | no verdict in 1,200 s under proved assumptions; counterexamples at the module's ports need a one-cycle reset or a restart during a conversion, which the top does not send (both proved) | `asd_top.97.group`, counterexample in 13.7 s; `asd_top.97.control` (one row fewer), no verdict in 900 s |
| asd_top 90 | no verdict in 300 s with free inputs | `asd_top.90.control`, no counterexample in 300 s, listed miss |
| reset path | PASS in 0.6 s | counterexample in 1.0 s |
| restart of the expansion | PASS in 14.8 s and 7.4 s | counterexamples in 17.9 s and 9.3 s |

No model-checker job of this work is left running. The shared script `module_miter.py` has two new
options (`--reset-hold`, `--property`) that are off by default. `make mutant-module-proof-asd_top.100`
still gives PASS (3.7 s) and its control a counterexample (2.9 s) after the change.
