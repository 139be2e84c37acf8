# Survivors asd_top 12 and asd_factor 0

Neither survivor has a verdict. The two are described in tests/cases/mutants.rst
(sections 3.1 and 3.3). This record gives what was run, what was found by
reading the RTL and what is still open. Times are wall-clock seconds of one
single-threaded run of the model checker.

## 1 asd_factor 0

### 1.1 Mutant and its rendering

The sign-off mutant is `asd_factor_expand.sv:669`, bit 4 of
`frame_rows[frame_top]` stuck at 1 in `frame_free`. The entry `asd_factor.0`
of `tests/formal/module_mutant.py` replaces line 669

    frame_base[frame_top] + 8'(frame_rows[frame_top]);

by

    frame_base[frame_top] + 8'(frame_rows[frame_top] | 7'd16);

so bit 4 of the operand is forced to 1 in that sum and nowhere else
(`frame_rows` itself, the save count and the restore count are untouched). This
was checked by a diff of the generated mutant against rtl/, which shows only
the module name and line 669 changed, and by the netlist that the miter reads
for the mutant, in which the only new adder has bit 4 of its operand tied to 1
(`build/module_proof/asd_factor.0/gate/read.json`). The mutated.v of the sign-off run was not
on this machine, so the rendering was compared with the description in
mutants.rst and not with the sign-off netlist.

### 1.2 Setup

The stack memory's address and data differ by the design of the mutant, so the
unit is wrapped with its stack memory (`tests/formal/asd_factor_expand_stack.sv`,
`asd_factor_expand` plus `asd_sram_sp_256x64` with the model
`models/fakeram_256x64.v`). The wrapper's ports are those of the unit without
the stack pins. `module_miter.py` got the option `--wrapper FILE`, which makes
the wrapper the miter's top and builds the mutant's wrapper around the mutant
module. Without the option it behaves as before, and
`make mutant-module-proof-asd_top.100` still gives PASS (2.3 s) and
`make mutant-module-control-asd_top.100` a counterexample (2.3 s) after the
change.

The memory rows, the stack's output registers, `frame_base` and `copy_base`
are kept in both copies (they start equal at the end of the reset, as in the
sign-off check). Every other register is kept once and proved equal by
induction. All inputs are free except `scan_en`, held at 0.

### 1.3 Runs

| Command | Verdict | Time (s) |
| --- | --- | --- |
| `make mutant-module-proof-asd_factor.0 FORMAL_TIMEOUT=600` | no verdict, stopped by the time-out in frame 15 of the property-directed search | 600 |
| `make mutant-module-proof-asd_factor.0` (FORMAL_TIMEOUT 1200) | no verdict, stopped by the time-out, last frame reported 13 | 1,200 |
| same miter, bounded check to depth 120 (run by hand from build/, not a make target) | no difference in frames 0 to 20, stopped by a 900 s time-out | 900 |
| `make mutant-module-control-asd_factor.0 FORMAL_TIMEOUT=600` | no counterexample, stopped by the time-out | 600 |
| `make mutant-module-control-asd_factor.0` (FORMAL_TIMEOUT 1200) | no counterexample, stopped by the time-out, last frame reported 26 | 1,200 |

The control is `asd_factor.0.control`, line 880 `copy_base <= frame_base[frame_top];`
changed to `+ 8'd1`, so every restore reads the saved frame one row too high and
writes other rows to the working polynomial (`work0_write_data`, a port of the
wrapper).

### 1.4 Control

The control is a listed miss. It gave no counterexample in 600 s nor in
1,200 s, so this setup has not been seen to find a difference that travels
through the stack memory. A restore needs a push, a save of at least one row, a
pass, a backtrack and the restore itself, which is more than the 26 frames the
search reached. No shallower control was put in its place.

### 1.5 Why no proof

A proof must carry the relation between the two memories: each row of the
second frame sits at `frame_base[1]` in the design and 16 rows higher in the
mutant whenever bit 4 of `frame_rows[0]` is clear, while rows outside the
frames are equal. Both memories hold 256 x 40 used bits, and the checker did
not find that relation within 600 s. The bounded check grows by about 75,000
variables a frame and took 667 s for frame 21, while a save and a restore need
more than 60 frames from the reset, so the bounded check cannot reach the
difference either.

With every input free, the RTL also shows sequences that the partition's
surroundings do not send, and a proof at these ports may need assumptions for
them, each proved on the driver:

* Beats that do not cover the coefficient store (fewer than 32 row beats, or
  `beat_zdeg`/`beat_row` that do not follow the beat count). The conversion can
  then read rows that an earlier save wrote, and those rows differ between the
  copies. In operation the read-out sends all 32 rows in order (the ROWS phase of
  `asd_interp_ctrl_readout`), so the store rows 0 to 143 are written in every
  load. This would be an assumption at `beat_*` proved on the read-out.
* Free `scan_hit_valid` lets `found_count` wrap and gives a third push, at
  `frame_count == 2`, whose base also differs between the copies. Whether the
  third push can come from the candidate unit's scan was not checked.

The argument of mutants.rst 3.1 (save and restore use the same moved base, the
moved frame ends below row 122, the first frame is not touched) was read again
against lines 666 to 975 and holds for two frames, but it stays an argument.

### 1.6 Not done

* The sound abstraction named in the plan (each read returns what the last
  write to the same logical row wrote, logical rows distinct in both copies)
  was not written.
* No assumption was written or proved on the beat stream or on the scan.

## 2 asd_top 12

### 2.1 Mutant

`asd_bank_ctrl.sv:171`, `op_pass` inverted for `seq_pass` of bank 0. With the
select inverted, `seq_pass` loads 1 in every cycle without a PASS op and holds
in a cycle with one, so it is 1 from the second cycle after reset on. No entry
was added to module_mutant.py and no proof was run, because the change shows
at the bank's own ports (`xo_valid`, the memory writes) under any READ op, so a
module proof with free inputs can only give a counterexample.

### 2.2 What the extra writes reach

This was worked out by reading `asd_bank_ctrl`, `asd_bank`, `asd_bank_lane`,
`asd_pivot`, `asd_interp_ctrl` and `asd_interp_ctrl_readout`. No simulation
was run.

* Every row that bank 0 reads for a READ op is written back with its update
  (write at stage 7). After a READ op that is not followed by another READ op
  in the next cycle, the sequencer walks on from that row to the last row of
  the pass plan (`top_row` of the last PASS op, with the row count wrapping
  from 7 to 0 when the READ row lies above the plan) and rewrites every walked
  row in the same way.
* The update is `coef_own * own + coef_pivot * pivot + (coef_shift ? x * pivot : 0)`
  with the coefficients of bank 0's last decision. During READ ops the spine
  puts the row of Q's bank on `xi_coef` (`asd_pivot.sv:152`), so the pivot term
  is a row of Q. If bank 0 kept its polynomial at the last decision (no pivot,
  zero discrepancy), the update is the row itself and nothing changes.
* The read-out reads rows ahead and drops every row in flight when the output
  register is full (`rewind`, `asd_interp_ctrl_readout.sv`), then reads the
  same rows again. The partition's `poly_ready` falls in the cycle after every
  take (`asd_factor.sv:71`) and the expansion unit takes a row beat only every
  four to five cycles, so by this reading rewinds come in every codeword. A row of bank 0 can therefore be
  read, rewritten by the walk and read again. This matters only when Q is bank
  0, because otherwise bank 0's rows are not sent and INIT rewrites all 32
  rows before the next codeword. The walk after the last READ op (row 31) ends
  within about 16 cycles, long before INIT reaches rows 24 to 31, and an
  update write that falls in an INIT cycle loses to the INIT write.
* So a difference needs a word whose Q is in bank 0 and whose last decision
  for bank 0 was not the identity (bank 0 the pivot, giving `(x + x_i)` times
  the row, or a nonzero discrepancy, giving a scaled row). Only rows after the
  first rewind can change. mutants.rst 3.3 states that a Q in bank 0 gives a
  failure whatever the rows hold; with changed rows the factorization can still
  take another number of cycles (`zero_is_root` and the passes depend on the
  x-degree of each z-component), which the record times would catch.

### 2.3 Verdict

No verdict. A killing word would need Q in bank 0 together with a non-identity
last decision for bank 0. Whether the 27 words of the earlier search had that
was not checked, and no such word was built, so no testbench case was written.
The specification defines the failure record for such a word, and the record
times are the testbench's own, so a case would kill the mutant only through
the time that the factorization takes, if the changed rows change it.

## 3 Commits

The work is in the commits after 5e9b28f: the wrapper, the `--wrapper`
option, the two mutant entries, the make block and the proof file of
`asd_factor.0`, and this record.
