# Module proofs of asd_top 24, asd_bank 109 and asd_bank 9

## 1 Verdicts

All three survivors change the discrepancy path of the bank, and each differs
at the ports of the module that it touches. Each was proved equal at the module
under a read condition that is a monitor of that module's own signals. The
second half, that the controller and bank 1 read the discrepancy only under
that condition, was set up as a guarantee proof on the controller driving
bank 1, with the constraint list and the read-out cut to free outputs. For 24
it gave a PASS under the assumption that a reset lasts two cycles or more
(doc/interface.rst, section 3.2), and a counterexample with a reset of one
cycle (section 5). That assumption is not yet proved on the reset pipeline,
so 24 is not removed either. No survivor is proved end to end, and all three
stay argued. The verdicts are given in the following
table.

| Survivor | Module half | Guarantee half | Verdict |
|---|---|---|---|
| asd_top 24 | PASS, 2.9 s | PASS with resets of two cycles or more (199 s), counterexample with a one-cycle reset | no verdict |
| asd_bank 109 | PASS, 11.0 s (k-induction) | no verdict in 360 s, counterexample with a one-cycle reset | no verdict |
| asd_bank 9 | PASS, 3.8 s | no verdict, not run on the cut harness | no verdict |

## 2 Setup

The module half uses `module_mutant.py` and `module_miter.py` as before.
`module_miter.py` gained five options, all off by default: `--property FILE`
(monitor and assumption text placed in the miter), `--guard PORT=EXPR` (the
port is compared only while EXPR), `--ignore PORT`, `--expose NET` (an inner
net of the flattened copy as an output that is never compared) and
`--harness FILE --mutated MODULE` (a wrapper above the mutated module, with
the mutant read under the module's own name). `write_miter` in `prepare.py`
takes the guards and the text as optional arguments. `make
mutant-module-proof-asd_top.100` still gives PASS (1.9 s) and its control a
counterexample after the last change to the shared scripts.

The guarantee half is `make mutant-module-guarantee-NAME`. It reads
`tests/formal/interp_bank.sv` (asd_interp_ctrl driving one asd_bank at slice 1,
the other banks' outputs free, the bank memories from `models/`) through
`module_check.py`, which flattens it, turns the clock gates into enables and
exposes the named inner nets. With `--cut` it keeps the named submodules as
boxes and makes their outputs free inputs. `tests/formal/module.NAME.guarantee.sv` then
asserts the read condition. `make mutant-module-guarantee-control-NAME`
replaces one RTL module by a change and must fail.

The read condition of 24 and 9 is `discrepancy_fresh.v`. fresh rises after a
first row of a pass loads the discrepancy, and it falls on a reset, on a clear
(INIT) and, for 9, on a row that the design does not accumulate (a READ row at
stage 9). Both copies compute the same value from then on, so comparing only
while fresh is sound when every reader reads only while fresh.

## 3 Readers of the discrepancy and of xo_valid

The bank's discrepancy is read at two places in asd_top: the pivot decision
in asd_interp_ctrl (through asd_pivot) and the coefficient registers of the
bank's own control. Each read cycle was proved by a miter of the reading
module against a copy in which the value is forced to zero outside the read
cycle. xo_valid is read only by an assertion in asd_pivot, which the sign-off
mutants check removes, so for the check xo_valid reaches no port. The
reader proof shows that asd_interp_ctrl's outputs do not depend on it, and
the 9 miter leaves xo_valid uncompared for that reason. With assertions on,
the extra pulses of 9 would not fire that assertion either, because it only
checks that all four are high at a decision. The runs are listed in the
following table.

| Target | Read cycle proved | Verdict | Control | Control verdict |
|---|---|---|---|---|
| `mutant-module-proof-asd_top.24.pivot` | `decide` of asd_interp_ctrl | PASS, 3.6 s | discrepancies tied to 0 | counterexample, 5.2 s |
| `mutant-module-proof-asd_top.24.bank` | `rst_n && op_decide` of asd_bank_ctrl | PASS, 0.7 s | own discrepancy tied to 0 | counterexample, 1.0 s |
| `mutant-module-proof-asd_bank.9.valid` | never (xo_valid tied to 0) | PASS, 2.4 s | xo_degree tied to 0 | counterexample, 3.0 s |

The controls run as `make mutant-module-control-NAME`.

## 4 Survivors

### 4.1 asd_top 24

The mutant is `asd_bank_discrepancy.sv:105` in mutants.rst, the condition
`!rst_n || clear` stuck at 0. The condition stands on line 104 of the RTL and
guards the assignment on line 105, so the entry edits line 104 to
`if (1'b0) begin`. module_mutant.py checks the text on that line. The
sign-off `mutated.v` is not on this machine, so the edit was checked against
the description in mutants.rst only. The edit changes the module, so all four
banks carry it in the proof, which covers bank 1.

| Target | Verdict | Time (s) |
|---|---|---|
| `make mutant-module-proof-asd_top.24` | PASS, discrepancy equal while fresh | 2.9 |
| `make mutant-module-control-asd_top.24` (cleared without the reset) | PASS, no counterexample: listed miss | 3.2 |
| `make mutant-module-control-asd_top.24.restart` (first row added to the old sum) | counterexample | 2.8 |
| `make mutant-module-guarantee-asd_top.24 FORMAL_TIMEOUT=600` | see section 5 | |
| `make mutant-module-guarantee-control-asd_top.24 FORMAL_TIMEOUT=360` (decision after every pass) | counterexample at step 39 on the cut harness, none within 600 s on the whole controller | 80 |

The control already in the table differs only after a reset, and fresh is low
then, so the guarded setup cannot see it. It stays in as a listed miss, and
the restart control was added beside it. On the whole controller the model
checker proved one of the two assertions (frame 2) and timed out on the other
at frame 41. Its control needs about 45 cycles (reset, 32 INIT beats, a pass
and its decision) and was not reached within 600 s either.

### 4.2 asd_bank 109

The mutant is `asd_bank_discrepancy.sv:66`, `pass_setup` inverted as the load
condition of `row_step` alone. The entry adds `if (!pass_setup) row_step <=
row_step_next;` ahead of line 66 and removes the load from line 67, so the
component weights keep the condition, as the description in mutants.rst
("row_step then loads in every cycle except the setup cycle") says.

The assumption (`row_step_held.vh`) is that a row step is read (`row_active
&& !row_first`) only when the last `pass_setup` lies at least two cycles back
and `point_x` and `weight_top` have not changed since it. With that
assumption the miter proves the discrepancy and every register equal, and the
helper assertion that the two row steps are equal whenever a read is allowed.
The model checker's PDR engine was not tried here; k-induction at depth 4
proves it.

| Target | Verdict | Time (s) |
|---|---|---|
| `make mutant-module-proof-asd_bank.109` | PASS, k-induction | 11.0 |
| `make mutant-module-control-asd_bank.109` (row step from `point_z`) | counterexample at step 2, on the row step helper | 3.4 |
| `make mutant-module-guarantee-asd_bank.109 FORMAL_TIMEOUT=360` | see section 5 | |
| `make mutant-module-guarantee-control-asd_bank.109 FORMAL_TIMEOUT=330` | no counterexample, stopped at 330 s: listed miss | 330 |

The control for the guarantee shortens the pass spacing of asd_interp_ctrl by
two cycles (`pass_end <= plan_rows + 6'd4`), so that the next setup falls on
the last row read.

By reading the RTL, the spacing leaves two cycles of margin: the next PASS
reaches the bank at least rows + 7 cycles after the previous one, the last
row step read of a pass is at rows + 7, and the mutant's row step differs
only two cycles after a PASS.

### 4.3 asd_bank 9

The mutant is `asd_bank_ctrl.sv:247`, `tag_pass[9]` stuck at 1 in
`accumulate_active`, rendered as `tag_valid[9] && 1'b1`.

The proof runs on `bank_path.sv`, the bank control and the discrepancy
accumulator wired as in asd_bank, with `accumulate_active` kept inside and
`own_discrepancy` free. The discrepancy is compared while fresh, with READ
rows at stage 9 (`tag_valid[9] && !tag_pass[9]`) making it stale, and
xo_valid is not compared (section 3).

| Target | Verdict | Time (s) |
|---|---|---|
| `make mutant-module-proof-asd_bank.9` | PASS | 3.8 |
| `make mutant-module-control-asd_bank.9` (restart at every component) | counterexample on `accumulate_first` | 3.7 |
| `make mutant-module-guarantee-asd_bank.9 FORMAL_TIMEOUT=600` | no verdict, stopped on the whole controller (section 5) | |
| `make mutant-module-guarantee-control-asd_bank.9` (decision after every pass) | not run | |

The 9 control fails at a port of the harness, not at the guarded
discrepancy, so it does not show that the guard lets a real difference
through. The restart control of 24 shows that for the same guard.

## 5 Guarantee runs

The first guarantee runs held the whole controller, and none gave a verdict.
The runs of 9 and 109 on that harness were stopped after about 3 minutes,
when the 24 run had already timed out, to free the two slots. The constraint
list and the read-out were then cut to free outputs for 24 and 109
(`GUARANTEE_CUT_`), a stronger property. 9 keeps the read-out, because its
READ ops are what the property is about, and 9 was not run again. The runs
are listed in the following table.

| Run | Harness | Verdict | Time (s) |
|---|---|---|---|
| guarantee asd_top.24 | whole controller | no verdict, one of two assertions proved | 600 |
| guarantee control asd_top.24 | whole controller | no counterexample | 600 |
| guarantee asd_bank.9 | whole controller | stopped at frame 27, no verdict | about 180 |
| guarantee asd_bank.109 | whole controller | stopped at frame 34, no verdict | about 180 |
| guarantee asd_top.24 | cut, resets of any length | counterexample at step 54 | 123 |
| guarantee asd_top.24 | cut, resets of two cycles or more | PASS | 199 |
| guarantee control asd_top.24 | cut, resets of two cycles or more | counterexample at step 39 on the `decide` assertion | 80 |
| guarantee asd_bank.109 | cut, resets of any length | counterexample at step 46 | about 390 |
| guarantee asd_bank.109 | cut, resets of two cycles or more | no verdict, stopped at 360 s | 360 |
| guarantee control asd_bank.109 | cut, resets of two cycles or more | no counterexample, stopped at 330 s: listed miss | 330 |

The counterexamples of 24 and 109 with resets of any length have one cause,
and it is a finding about the design. The bank's exchange
input flops (`in_valid`, `in_op`) have no reset. A decision is taken, and a
reset of exactly one cycle reaches the controller and bank 1 two cycles
later. The DECIDE beat that is then in the bank's input flops is executed in
the first cycle after the reset, with `rst_n` high. The design's
discrepancy has just been reset to 0, but the mutant still holds the old
value, so `coef_own` and `coef_pivot` of the mutant differ. In the design
itself the stale decision is executed on reset state, and with
`in_pivot` set it raises `xo_degree` from 0 to 1 after the reset. The 109
trace is the same with a PASS beat: the stale PASS starts its rows after the
reset while the controller, now reset, sends INIT beats that set `point_x`
to 0 under them, so a row step is read with a changed point.

A reset that lasts two cycles or more clears `xi_valid` before the stale beat
leaves the input flops, so doc/interface.rst, section 3.2, which asks a port
pulse to stay low for two rising edges, should keep this away from asd_top's
ports. The second runs of 24 and 109 assume that at the harness. It was not shown that a
pulse of two edges at the port reaches the logic as two cycles (the reset
pipeline was not proved), so the assumption is not discharged. Shorter
pulses are left undefined by section 3.2 ("to be seen"), so no testbench case
was written for them.

## 6 What is not covered

* No guarantee gave a PASS, so every module proof above rests on a read
  condition that is assumed and not proved. None of the three survivors is
  removed.
* The reset of two cycles or more in the second 24 guarantee is assumed at the
  harness and not proved on the reset pipeline.
* The guarantee harness gives the controller and bank 1 one reset. In asd_top
  they take `reset_top_n` and `reset_bank_n[1]`, two flops loaded from
  `core_reset_stage_n`, which are equal from the second clk edge. This was
  read from asd_top.sv and not proved.
* Every run starts with the reset held for two cycles (doc/interface.rst,
  section 3.2) and holds `scan_en` and `test_mode` low (section 3.4). The
  cycles after power-up before the reset reaches the logic are covered only
  because both copies start equal, as in the sign-off check.
* The guarantee of 9 was not run on its cut harness (constraint list cut,
  read-out kept), and its control was not run.
* The exact netlist mutants were not compared with the RTL edits, because no
  sign-off mutants run is on this machine.
