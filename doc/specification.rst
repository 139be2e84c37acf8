.. ----------------------------------------------------------------------------
.. specification.rst -- Bafoussam-ASD decoder specification
.. ----------------------------------------------------------------------------

==============================
Bafoussam-ASD specification
==============================

1 Design
========

Bafoussam-ASD is a second-pass algebraic soft-decision decoder for the RS(544,514) code over
GF(2^10). It receives the codewords that a lane's hard-decision decoder has flagged, each symbol
with a second choice and a 6-bit reliability, and it returns one corrected codeword or a failure
record. The 514 most reliable positions are re-encoded into a codeword by erasure decoding, and
Koetter interpolation with list size 3 then runs over the points at the 30 least reliable positions
(LRPs) only. The factorization expands each root of the interpolated polynomial as a power series
in 1/x, so that candidates with errors among the reliable positions are found as well. The
candidates are scored against the received reliabilities and the best one is sent.

The design is implemented in ASAP7 at 830 MHz, and a second speed grade runs at 900 MHz
(section 14). Release 1.5 holds both grades. The main figures are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Parameter
     - Value
   * - Code
     - RS(544,514), t = 15
   * - Field
     - GF(2^10), p(x) = x^10 + x^3 + 1
   * - Least reliable positions
     - 30
   * - List size
     - 3 (four interpolation banks)
   * - Cost budget, default and largest
     - 160 constraints
   * - Largest multiplicity, default and largest
     - 3
   * - Series depth
     - 30 terms
   * - Errors at reliable positions, largest
     - 15
   * - Coefficient lanes (LANES)
     - 18 (12 to 18 allowed)
   * - Core clock
     - 830 MHz, or 900 MHz in the second grade
   * - Throughput
     - at most 4,096 cycles per codeword

2 Code and field
================

2.1 Field
---------

Elements are 10-bit vectors in which bit k is the coefficient of alpha^k. The primitive element is
alpha = 0x002, and p(x) = x^10 + x^3 + 1 (0x409) reduces products. The reference model multiplies
with log and antilog tables of 1,023 entries.

2.2 Code
--------

The generator is g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^29). A codeword
c(x) = c_0 + c_1 x + ... + c_543 x^543 is systematic, with the message in c_543 to c_30 and the
parity in c_29 to c_0. The syndromes are S_j = r(alpha^j) for j = 0 to 29. Position i has the
locator X_i = alpha^i.

2.3 Symbol stream
-----------------

Four symbols arrive in each 104-bit beat, and a codeword takes 136 beats. The first symbol of the
stream is c_543. Symbol s (0 to 3) of beat b (0 to 135) has the stream index k = 4b + s and the
position i = 543 - k. The fields of a symbol are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bits of sym_data
     - Meaning
   * - Hard decision
     - [26s+9:26s]
     - h_i
   * - Second choice
     - [26s+19:26s+10]
     - y2_i
   * - Reliability
     - [26s+25:26s+20]
     - rel_i, 0 to 63, larger means a more trustworthy hard decision

2.4 Codeword stream and status
------------------------------

A decoded codeword leaves as 136 beats of 48 bits. cw_data[10s+9:10s] carries the corrected symbol
of stream index 4b + s, cw_data[47:40] carries the status byte on every beat, and cw_last is
asserted on beat 135. A failure leaves as a single beat with cw_last asserted and
cw_data[39:0] = 0. The status byte is defined in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Name
     - Value
   * - [0]
     - failure
     - 1 when no candidate survived, or on a framing error
   * - [1]
     - framing error
     - 1 for a short or long frame
   * - [3:2]
     - candidates
     - number of candidates that passed the checks of section 3.8 (0 to 3)
   * - [7:4]
     - reliable corrections
     - number of corrected reliable positions of the chosen candidate (0 to 15)

A failure without framing error has the status 8'h01. A framing error has the status 8'h03.

3 Decoding algorithm
====================

The steps below are those of the reference model (model/asd.py). The RTL must give the same
output beats for every input. Arrays are indexed by position i, and h, y2 and rel are the hard
word, the second choices and the reliabilities. Addition is exclusive or, so signs are omitted.

3.1 Configuration
-----------------

Each codeword is decoded with the CONFIG value that the core held at the frame's first beat. The
register fields are mapped to effective values as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Bits
     - Field
     - Effective value
   * - [7:0]
     - cost budget B
     - 0 acts as 1, values above 160 act as 160, default 160
   * - [9:8]
     - largest multiplicity M
     - 0 acts as 1, default 3
   * - [12]
     - second choice enable
     - default 1

The default CONFIG value is 32'h0000_13A0.

3.2 LRP selection
-----------------

The 30 positions with the smallest key (rel_i, k) are the LRPs, where k is the stream index, so a
tie in reliability goes to the symbol that arrived first. LRP rank 0 to 29 follows the key order.
The other 514 positions form the reliable set R.

3.3 Syndromes and re-encoding
-----------------------------

The syndromes S_0 to S_29 of the hard word h are computed, with S(x) = S_0 + S_1 x + ... +
S_29 x^29. The LRP polynomials are::

   Gamma(x)  = prod over LRPs j of (1 + X_j x)
   P(x)      = prod over LRPs j of (x + X_j)
   Omega(x)  = S(x) Gamma(x) mod x^30
   P'(X_i)   = prod over LRPs j != i of (X_i + X_j)

Each LRP i then gets three values, none of which needs a division except the last::

   z_hard_i   = X_i^29 Omega(X_i^-1) = Omega_29 + Omega_28 X_i + ... + Omega_0 X_i^29
   z_second_i = (y2_i + h_i) P'(X_i) + z_hard_i
   inv_p_i    = 1 / P'(X_i)

The re-encoded codeword psi equals h on R and psi_i = h_i + z_hard_i inv_p_i at each LRP. The
transformed coordinate of a word c at LRP i is z_i = (c_i + psi_i) P'(X_i), so the hard point has
z_hard_i and the second point z_second_i.

3.4 Form of a candidate
-----------------------

Every codeword of the shortened code can be written c_i = v_i f(X_i) with deg f < 514 and the
column multipliers v_i = 1 / prod over l != i of (X_i + X_l), where l runs over all 544
positions. A codeword c that differs from psi at the e positions E of R therefore has, at
every LRP i::

   z_i = w(X_i) / Lambda(X_i),   Lambda(x) = prod over E of (x + X_l),   deg w < e

The candidate psi itself is z = 0. In the variable t = 1/x the same function is the power series
``z(t) = t W(t) / L(t)`` with L(t) = t^e Lambda(1/t) = prod over E of (1 + X_l t), L(0) = 1, and
W(t) = t^(e-1) w(1/t) of degree below e. Its constant term is zero.

3.5 Multiplicity assignment
---------------------------

Each LRP gives two points. The hard point has x = X_i, z = z_hard_i and the weight
pi = 64 + rel_i. The second point has z = z_second_i and pi = 64 - rel_i, or pi = 0 when
y2_i = h_i or when the second choice is disabled. Raising a point from multiplicity m to m + 1
costs m + 1 and has the key pi x {6, 3, 2}[m]. The total cost is the sum of m(m+1)/2 over the 60
points.

All 180 increments (30 ranks, two points, three levels) are visited once, in order of key
descending. Ties go to the lower LRP rank, then to the hard point. An increment with key 0 ends the
visit. A visited increment of a point that is not closed and whose multiplicity is below M is
taken when the total cost stays at or below B. Otherwise that point is closed and none of its later
increments is taken. The results m_hard_i and m_second_i lie between 0 and 3.

3.6 Interpolation
-----------------

Bank j holds g_j(x, z) = q_{j,0}(x) + q_{j,1}(x) z + q_{j,2}(x) z^2 + q_{j,3}(x) z^3, initially
z^j with the weighted degree wdeg_j = -j. The monomial x^a z^b has the weighted degree a - b, and
ties are ordered by z-degree with the lower first. The leading z-degree of g_j stays j, so the
order of a bank is the pair (wdeg_j, j).

The constraints are taken by LRP rank 0 to 29. Within a rank the hard point comes before the
second point, and a point of multiplicity m gives the Hasse derivative pairs (r, s) with r = 0 to
m - 1 in the outer loop and s = 0 to m - 1 - r in the inner loop. The number of constraints equals
the total cost. For each constraint at the point (x_i, z_i)::

   Delta_j = sum over a, b of q_{j,b,a} C(a,r) C(b,s) x_i^a z_i^(b-s)

The binomials are taken mod 2, so C(a,r) is 1 exactly when a AND r = r, and 0^0 = 1. This is the
Hasse derivative D_(r,s) g_j at (x_i, z_i) multiplied by x_i^r. Any nonzero factor common to the
four banks can be used in the same way. If every Delta_j is zero the
banks keep their polynomials. Otherwise the pivot p is the bank of least order among those with
Delta_j != 0. Every other bank with Delta_j != 0 becomes Delta_p g_j + Delta_j g_p, the pivot
becomes (x + x_i) g_p, and wdeg_p increases by one. A bank with Delta_j = 0 can be multiplied by
Delta_p as well, which changes it only by a nonzero scale (the model leaves it unchanged). After
the last constraint, Q is the g_j of least order.

The coefficients are held as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Placement
   * - z-degree b of a bank
     - rows 8b to 8b + 7
   * - row r' within the region
     - x-degrees LANES r' to LANES r' + LANES - 1, lane l at row bits [10l+9:10l]
   * - row of 184 bits
     - four 46-bit macros, macro m holds row bits [46m+45:46m]
   * - largest x-degree
     - 8 LANES - 1, a larger one is an overflow (never reached, section 4.2)

3.7 Factorization
-----------------

With D the largest x-degree in Q, the reversed polynomial is Qt(t, z) = t^D Q(1/t, z). Its power
series roots z(t) = a_1 t + a_2 t^2 + ... + a_30 t^30 are found by Roth-Ruckenstein. The
constant term a_0 must be zero (section 3.4), so the search stops with no candidate when
Qt(0, 0) != 0, and otherwise starts from Q_1 = <<Qt(t, t z)>>, where <<.>> divides by the
largest power of t that divides every coefficient. At level k (1 to 30) the distinct roots gamma
of Q_k(0, z) are explored in ascending numeric order, depth first. Each root sets a_k = gamma and,
below level 30, gives Q_(k+1) = <<Q_k(t, t z + gamma)>>. A path ends when Q_k(0, z) has no root or
when a_30 is set. At most three paths reach level 30, because the z-degree of Q_(k+1)(0, z) is at
most the multiplicity of its root gamma.

The roots of Q_k(0, z) = c_0 + c_1 z + c_2 z^2 + c_3 z^3 can be found directly in every case that
a repeated root produces. With v the lowest index of a nonzero coefficient, the root 0 is present
when v > 0, and the rest c_v + ... + c_d z^(d-v) is solved as follows:

* degree 1: the root c_v / c_(v+1)
* degree 2 with c_(v+1) = 0: the double root sqrt(c_v / c_(v+2))
* degree 3 that is c_3 (z + gamma)^3, with gamma = c_2 / c_3: the triple root gamma
* any other rest of degree 2 or 3: a search over the 1,024 field elements.

Any method that finds the same distinct roots gives the same candidates. With these direct forms,
a codeword needs at most two searches, because only one node of each level has a z-degree of 2 or
more, and a search node either branches or leaves only simple roots below it.

3.8 Candidates
--------------

Each series a_1 to a_30 is turned into a candidate by the following steps. A series that fails a
step is rejected and sends nothing.

1. Berlekamp-Massey on a_1 to a_30 gives the connection polynomial L(t), L(0) = 1, and its length
   e. The series is rejected when e > 15.
2. W(t) = (A(t) L(t) / t) mod t^e with A(t) = a_1 t + ... + a_30 t^30. Its coefficient n - 1 is
   the sum over j = 0 to n - 1 of L_j a_(n-j), for n = 1 to e.
3. A Chien search over all 544 positions finds the positions with L(X_i^-1) = 0. The series is
   rejected unless exactly e such positions are found and none of them is an LRP.
4. The error value at each root position i is
   ``v_i = X_i W(X_i^-1) / (L'(X_i^-1) P(X_i))``, which is never zero.
5. The value at each LRP i is ``z_cand_i = X_i^-1 W(X_i^-1) / L(X_i^-1)``.

The all-zero series gives e = 0, no corrections and z_cand = 0, which is the candidate psi.

3.9 Scoring and output
----------------------

The candidate symbol at a root position i of R is h_i + v_i, and at the other positions of R it is
h_i. At LRP i it is h_i when z_cand_i = z_hard_i, y2_i when z_cand_i = z_second_i, and otherwise
h_i + (z_hard_i + z_cand_i) inv_p_i. Every position where the candidate differs from h adds rel_i
to its cost when the candidate symbol equals y2_i, and 64 otherwise. The scoring uses y2 even when
the second choice is disabled. The candidate of least cost is sent, and a tie goes to the earlier
candidate. Every candidate built this way is a codeword. When no candidate is left, a failure
record is sent.

3.10 Framing
------------

A frame closes at sym_last or at its 136th beat, whichever comes first. sym_last on beat 136 gives
a good frame. sym_last on an earlier beat gives a short frame. A frame whose 136th beat has no
sym_last is a long frame, and the beats that follow are dropped up to and including the next
sym_last. A short or long frame is answered by one failure beat with the status 8'h03, in order
with the other codewords. Note that after a missing sym_last the next frame is dropped whole,
because its own sym_last ends the drop.

4 Worst-case bounds
===================

4.1 Constraints
---------------

The number of constraints equals the total cost, so it is at most B = 160. Each LRP point gives at
most m(m+1)/2 = 6 of them.

4.2 x-degree
------------

After any constraint the banks form a Groebner basis of the polynomials that meet the constraints
so far, and g_j has the least leading monomial x^(d_j) z^j of that module. The polynomial
z^j times the product over LRPs of (x + X_i)^(mu_i), with mu_i = max(m_hard_i, m_second_i), meets
every constraint, so d_j is at most the sum of mu_i. Within the budget of 160 that sum is at most
83 (23 LRPs at multiplicity 3 and seven at 2). Because every other monomial of g_j is smaller than
its leading one, the x-degree of q_{j,b} is at most d_j - j + b, and at most d_j - j + b - 1 for
b > j. Every z-component therefore stays at or below x-degree 85, against the region limit
8 LANES - 1 given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - LANES
     - Region limit
     - Bound
     - Largest seen
   * - 12
     - 95
     - 85
     - 62
   * - 16
     - 127
     - 85
     - 62
   * - 18
     - 143
     - 85
     - 62

The largest x-degree seen is that of the survey run ``python3 model/survey.py --words 100`` (305
words). The largest in the test cases is 57 (workload).

4.3 Interpolation cycles
------------------------

A constraint costs T + G - 1 + D cycles with the turnaround T = 6 and the tail D = 3. G is the
number of rows, in the union over the four banks, that hold a nonzero coefficient before or after
that constraint's update. The interpolation time is the sum over the constraints. In every word of
the survey the occupied rows of each z-degree were contiguous from row 0, so counting rows up to
the highest occupied one gives the same figures.

A bound follows from section 4.2. After k constraints every d_j is at most min(k, 83), so a bank's
z-degree b reaches x-degree min(k, 83) + b at most. The bound and the largest figures of the
survey run ``python3 model/survey.py --words 100`` are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 20 25

   * - LANES
     - Largest G seen
     - Largest cycles seen
     - Bound
     - Rows per region needed
   * - 12
     - 22
     - 3,142
     - 5,049
     - 8
   * - 16
     - 16
     - 2,772
     - 4,210
     - 6
   * - 18
     - 16
     - 2,656
     - 3,800
     - 5

Every word seen stays within the interpolation budget of 3,400 cycles at the built 18 lanes, as at
16, but the bound does not. The bound is reached only when one bank takes nearly all of the
module's degree, which was not seen, so the throughput of section 1 is a measured figure and not a
guaranteed one. In the test cases the decodable flagged words take 2,432 to 2,563 cycles at 18
lanes (2,503 to 2,694 at 16), and the words beyond reach take 2,356 (2,452 at 16), as
``python3 tests/cases/generate.py`` prints them.

4.4 Series depth
----------------

The series z(t) = t W(t) / L(t) of a candidate with e errors at reliable positions satisfies the
recurrence of L(t) for every coefficient beyond degree e. Berlekamp-Massey returns the unique
shortest recurrence of a sequence generated by a recurrence of length e once it has 2e terms, so
30 terms determine L and W for every e up to 15. A series of 30 terms that is not of this form
fails the length check or the Chien check of section 3.8 unless it happens to describe another
codeword, which is then a valid candidate.

Only a bounded part of Qt reaches a_30. When gamma is a root of multiplicity mu of Q_k(0, z), the
division of Q_k(t, t z + gamma) is by t^r with 1 <= r <= mu, and a simple root gives r = 1 and a
linear Q_(k+1)(0, z). The shift at level 0 is D minus the weighted degree of Q, at most 3. The
t-coefficients of Q_k above degree s_30 - s_k (with s_k the total shift up to Q_k) never reach a_30,
so a truncation of Qt at t-degree 90 is always exact. When every root a_1 to a_29 is simple, which
was the case in every flagged word of the survey, t-degree 32 is enough. The largest total shift in
the survey was 60, in words with few errors whose Q has a repeated factor.

4.5 Factorization worst case
----------------------------

The worst case has three candidates that branch at level 1, each with e = 15 errors at reliable
positions. The work is then at most 88 shifts (one at level 0 and 29 for each path), 88 root
solutions of which at most two are searches, three Berlekamp-Massey runs of 30 steps, three Chien
searches over 544 positions with 45 Forney values and 90 LRP values, and 139 candidate beats. The
multiplicities change only D, which stays at or below 85 (section 4.2), so the level 0 shift reads
at most 86 columns before truncation.

The cycle estimate in the following table assumes a datapath of 16 lanes that reads and writes one
row of 16 coefficients of one z-component per cycle, a latency of 6 cycles for each dependent step,
4 cycles for each Berlekamp-Massey step, 4 cycles for each Forney value, and the truncation of
section 4.4. It is an estimate made before the RTL existed (run ``python3 model/survey.py``), and it
was not made again for the 18 lanes with which the partition is built.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Step
     - Simple roots
     - Repeated roots
   * - Load of LRP data and Q (36 beats)
     - 36
     - 36
   * - Level 0 shift
     - 18
     - 30
   * - Levels 1 to 29, each of three paths
     - 342
     - 542
   * - Root searches (two)
     - 140
     - 140
   * - Berlekamp-Massey, each of three candidates
     - 120
     - 120
   * - Chien search and Forney, each of three candidates
     - 100
     - 100
   * - LRP values, each of three candidates
     - 40
     - 40
   * - Candidate beats
     - 139
     - 139
   * - Total
     - 2,139
     - 2,751

Both totals are within the 3,000-cycle budget. The margin for repeated roots is small, and it
disappears if root searches are needed at every level, which the direct forms of section 3.7
avoid. In the survey no word gave more than one accepted candidate, and no word needed more than
one search.

5 Reference model and test cases
================================

5.1 Model
---------

The reference model is written in Python 3.11 with the standard library only. Its files are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - model/gf.py
     - GF(2^10) tables and polynomial routines
   * - model/rs.py
     - generator, systematic encoder, syndromes, Berlekamp-Massey and a hard-decision decoder
   * - model/asd.py
     - the decoder of section 3, with the interpolation and factorization figures
   * - model/stream.py
     - beat packing, framing of section 3.10 and the case file format
   * - model/channel.py
     - flagged received words for the checks and the cases
   * - model/checks.py
     - numeric checks of the identities of section 3
   * - model/survey.py
     - the bounds and the survey figures of section 4
   * - model/compare.py
     - a case file against a fresh model run
   * - model/dump.py
     - intermediate values of each frame of a case, for unit benches

5.2 Checks
----------

``python3 model/checks.py`` runs the checks in the following table on 24 flagged words and exits
with a nonzero code when any of them fails. psi and the transmitted series are computed there
without the formulas under test (psi by Gaussian elimination, w by interpolation through the
sent word). With ``--fault z_hard``, ``--fault forney``, ``--fault field`` or ``--fault roots`` a
wrong formula is injected, and the run was seen to fail in each case.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Compared against
   * - field tables
     - shift-and-add multiplication modulo p(x)
   * - generator and encoder
     - roots alpha^0 to alpha^29, zero syndromes, systematic message
   * - column multipliers
     - v_i f(X_i) has zero syndromes for random f of degree 513
   * - hard-decision decoder
     - 1, 8 and 15 random errors
   * - psi, P'(X_i), inv_p, z_hard, z_second
     - erasure solution by Gaussian elimination, derivative of P(x)
   * - z = w / Lambda with deg w < e
     - Lagrange interpolation of z Lambda through e LRPs, checked at the other 30 - e
   * - Q meets its constraints
     - Hasse derivatives with the x_i^-r factor kept
   * - series, Forney values, LRP values
     - expansion of t W(t) / L(t) of the sent word, its errors and its z
   * - Q(x, w / Lambda) = 0
     - sum over b of q_b w^b Lambda^(3-b) for decoded words
   * - 14 to 18 LRP errors with 0 to 2 reliable errors
     - decoded to the sent codeword
   * - words beyond reach
     - failure record
   * - direct root forms
     - search over all 1,024 elements
   * - framing, beat packing
     - short, long and missing sym_last, two good frames

All 20 checks passed in the last run. Of the 24 flagged words all were decoded, and 6 of them would
have been corrected by hard decision alone.

5.3 Case files
--------------

The testbench cases are generated with ``python3 tests/cases/generate.py``, which uses fixed seeds
and writes the NAME_in.hex, NAME_out.hex and NAME_cfg.hex files and cases.txt beside itself. The
generation takes about 25 s. The file formats are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content, one value per line in hexadecimal
   * - NAME_in.hex
     - one input beat per line, 28 digits: bit 111 end marker, bit 104 sym_last, bits 103:0
       sym_data. The last line has only bit 111 set.
   * - NAME_out.hex
     - one expected output beat per line, 13 digits: bit 51 end marker, bit 48 cw_last, bits 47:0
       cw_data. The last line has only bit 51 set.
   * - NAME_cfg.hex
     - the CONFIG value of each frame, 8 digits. Frame f takes line f, and the last line holds
       for the frames after it
   * - cases.txt
     - the index: name, frames, expected failures, cost per frame, description
   * - cycles/TEST_SEED.hex
     - for each testbench run, the clk cycle on which each record's last beat was taken, counted
       from the first input beat, 8 digits. Written by ``python3 tests/cases/record_times.py``
       from a run of the RTL
   * - cycles/TEST_SEED_PART.hex
     - the same for the records of a sequence that a run times after its own part
       (``+status_poll`` of budget, ``+reset_sweep`` of rst_core)

A flagged word has its errors at the LRPs, where the second choice is usually the sent symbol,
and a few more among the next least reliable positions. The cases are listed in the following
table, with the figures printed by the generator, the largest G at 16 lanes and the cycles at the
built 18 lanes.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 8 14 9 27

   * - Case
     - Frames
     - Failures
     - Cost
     - Largest G, 16 lanes
     - Cycles, 18 lanes
     - x-degree
     - Content
   * - workload
     - 7
     - 0
     - 160
     - 16
     - 2,435 to 2,563
     - 51 to 57
     - 16 to 19 LRP errors, up to 2 at reliable positions
   * - noise
     - 8
     - 3
     - 159, 160
     - 16
     - 2,356 to 2,506
     - 41 to 52
     - random flagged words, five decodable
   * - backtoback
     - 2
     - 0
     - 160
     - 16
     - 2,512 to 2,550
     - 52 to 55
     - two decodable words from idle
   * - framing
     - 6
     - 3
     - 160
     - 16
     - 2,506 to 2,519
     - 52 to 54
     - short, long and missing sym_last frames, each followed by a good word
   * - asd_beats_hd
     - 3
     - 0
     - 160
     - 16
     - 2,440 to 2,501
     - 50 to 54
     - 16 to 21 errors, one or two of them at reliable positions
   * - failures
     - 4
     - 4
     - 158 to 160
     - 12
     - 2,316 to 2,356
     - 41
     - beyond reach, the third and fourth with the final polynomial from bank 0
   * - budget
     - 13
     - 1
     - 30 to 160
     - 6 to 14
     - 370 to 2,378
     - 17 to 49
     - one CONFIG per frame (32'h0000_1264, the default, 32'h0000_1264, 32'h0000_01A0,
       32'h0000_133E, 32'h0000_1228 twice, 32'h0000_03A0 three times, 32'h0000_11A0 twice,
       32'h0000_1278). The first two frames
       decode differently under each other's value, and frame 4 decodes at budget 62 but not at
       126. Frame 5 is accepted on the second of three series, which is reached by backtracking to
       a branch at level 2 while a root at level 1 is still pending. Frame 6 has a rejected series
       whose locator has a repeated root. Frames 7 to 9 carry 10 to 12 errors at reliable
       positions and are decoded with second choices disabled. Frames 10 to 12 have their
       points placed on chosen curves: the top x-degree of Q in its z coefficient alone, a
       series whose only error position is an LRP (rejected), and 15 errors at reliable
       positions, one in every residue mod 8, with two accepted candidates
   * - reset
     - 2
     - 0
     - 100
     - 12
     - 1,457 to 1,460
     - 39 to 41
     - CONFIG 32'h0000_1264 for both frames, used by the core reset run
   * - short_frames
     - 2
     - 2
     - \-
     - \-
     - \-
     - \-
     - two short frames (sym_last on beats 3 and 12), which refill FAILED after each core reset
       of the rst_core run's ``+reset_sweep``

Budget frame 12 has two accepted candidates. No case has three, so the status value [3:2] = 3
is not exercised by the cases.

``python3 model/compare.py tests/cases/NAME`` decodes a case again and compares the result with
NAME_out.hex beat by beat. All eight cases passed, and a case with one changed output digit was
seen to fail. The short_frames case, added later, passed as well.

The testbench also holds every record to its cycle in cycles/TEST_SEED.hex, so that a unit which
gives the right result in more or fewer cycles fails. The cycles are not derived from the model.
They are the RTL's own, taken in Verilator from an all-ones start, and they must be written again
after any change that moves a record in time.

5.4 Intermediate values
-----------------------

``python3 model/dump.py tests/cases/NAME`` writes, for each good frame f of a case, the files
listed in the following table into build/model/dump/. They let the prepare, interpolation and
factorization units be checked on their own.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - NAME_f_lrp.hex
     - the 30 LRP records in the layout of buffer words 136 to 165, 32 digits a line, rank 0 first
   * - NAME_f_poly.hex
     - the ``poly_`` beats, 42 digits a line: bit 167 poly_last, bits 166:165 poly_kind, bits 164:163
       poly_zdeg, bits 162:160 poly_row, bits 159:0 poly_data
   * - NAME_f_cand.hex
     - the ``cand_`` beats, 7 digits a line: bits 26:25 cand_kind, bits 24:20 cand_index, bits 19:10
       cand_position, bits 9:0 cand_value, kind 0 beats in ascending position
   * - NAME_f_trace.txt
     - one line per constraint: rank, point, r, s, x, z, pivot bank, the four weighted degrees
       after the update and G at 16 lanes

The ``poly_`` beats and the trace are written at the model's own 16 lanes (``LANES`` in
model/asd.py), not at the built 18, and no bench reads them. The LRP records and the candidate
beats do not depend on the lane count.

Q is defined only up to a nonzero factor, so the dump scales it to make its first nonzero
coefficient (lowest z-degree, then lowest x-degree) equal to 1. The RTL's Q must be compared after
the same scaling. The discrepancies are not dumped, because their scale depends on the
implementation, while the pivot choice and the weighted degrees do not.

6 Decoding pipeline
===================

A codeword passes through five stages, and stages of different codewords overlap. The two
received-word buffers allow two codewords in flight. The stage budgets were planned at
LANES = 16 and are kept for the built 18 lanes, which shorten interpolation (section 4.3). They are
given in the following table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Units
     - Level
     - Budget (cycles)
   * - Receive
     - ``asd_rx``, ``asd_lrp_select``, ``asd_syndrome``
     - top
     - 136 + 40
   * - Prepare
     - ``asd_mult_assign``, ``asd_reencode``
     - top
     - 600
   * - Interpolate
     - ``asd_interp_ctrl``, ``asd_pivot``, ``asd_bank`` (four)
     - top, bank
     - 3,400
   * - Factorize
     - ``asd_factor``
     - factor
     - 3,000
   * - Score and send
     - ``asd_score``, ``asd_tx``
     - top
     - 400 + 136

Interpolation of codeword k+1 overlaps the factorization, scoring and output of codeword k.
The buffer of codeword k is freed after its last output beat, and codeword k+2 is then received
and prepared while k+1 still interpolates. With I the interpolation time and B the chain of
factorize, score, send, receive and prepare, the output intervals alternate between two values
and the steady period is the larger of I and (I + B)/2. With I = 3,400 and B = 4,312 it is
3,856 cycles, against the bound of 4,096.

The throughput figure ``cycles_per_codeword`` is the time from the last output beat of the first
codeword to that of the last, divided by the number of codewords less one. The sustained
workload sends an odd number of codewords, at least seven, so that the two interval lengths
count equally and pipeline fill and drain are left out. At the built 18 lanes the sign-off bench
measures 2,584 cycles per codeword on the workload (runs/signoff.csv).

Each constraint costs T + G - 1 + D cycles. T is the turnaround from a constraint's final
discrepancy register to the first updated row written in every bank (planned 6, at most 8), G
the number of active rows (the union over the four banks) and D the discrepancy tail (3: weight
product, lane sum, accumulate). The planned turnaround is listed cycle by cycle below.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Final discrepancy registered in every bank
   * - 1
     - Pivot decision registered on the spine
   * - 2
     - Decision registered in every bank, rows start on ``xo_coef``
   * - 3
     - Pivot bank's first row registered on the spine
   * - 4
     - That row registered in every bank
   * - 5
     - Update product registered
   * - 6
     - Updated row written

Each spare turnaround cycle that is used costs 160 cycles a codeword.

7 Memories
==========

All 21 SRAMs are ASAP7 kit macros behind one wrapper module per kind. Each wrapper registers the
macro output once, so read data is valid two cycles after the request. The two-port macros have
both clocks on ``clk`` and the write mask tied to all ones. A read and a write of one address in
the same cycle return the old word.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - Use
   * - ``asd_sram_sp_256x128``
     - ``fakeram_256x128``
     - 2 (top)
     - Received word (words 0 to 135), LRP records (136 to 165), context (166), result (167),
       candidate store (168 to 215)
   * - ``asd_sram_2p_32x46``
     - ``fakeregfile_32x46``
     - 16 (4 a bank)
     - Bank polynomial. Rows 8b to 8b+7 hold z-degree b, a 184-bit row holds LANES coefficients
   * - ``asd_sram_2p_128x64``
     - ``fakeregfile_128x64``
     - 2 (factor)
     - Working polynomial, read from one and written to the other at each expansion level
   * - ``asd_sram_sp_256x64``
     - ``fakeram_256x64``
     - 1 (factor)
     - Backtrack stack of the root search

The macros have typical Liberty views only (218 ps clock to output, 50 ps setup and hold).
Sign-off derates them by 10%. Every figure that rests on these views is an estimate.

8 Clocks, resets and modes
==========================

The design has two clocks, asynchronous to each other. They are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Domain
   * - ``clk``
     - 830 MHz (1204.8 ps), 900 MHz (1111.1 ps) in the second grade
     - 100 MHz
     - Every level
   * - ``pclk``
     - 100 MHz
     - 100 MHz
     - Top only (APB slave and register file)

Setup is timed at SS (0.63 V, 100 C) and hold at FF, with TT for power. Uncertainty is 36 ps for
setup and 8 ps for hold, and the OCV derate is 5%. The sign-off modes are ``func`` (``scan_en``
and ``test_mode`` held at 0) and ``shift`` (both held at 1, both clocks at 100 MHz). The flow's
own constraints leave both pins free, because an integrated clock gate whose test enable is held
at 1 passes no clock edge in the timer and its registers would get no shift hold repair.

``rst_n`` and ``presetn`` are asynchronous at the ports. Each is synchronized in its own domain
by ``asd_sync`` (two flops, both edges synchronous, kept out of the scan chains and bypassed by
the port in ``test_mode``). The bypass is ``asd_test_mux``, an inverter and an AND-OR cell of the
kit instantiated in the RTL, so that with ``test_mode`` low no logic that synthesis adds lets the
raw reset past the synchronizer. The synchronized core reset is pipelined to the partitions, whose
``rst_n`` is synchronous. No ASAP7 scan flop has an asynchronous reset, so every functional flop
resets synchronously. The synchronized reset forces ``sym_ready``, ``cw_valid`` and ``pready``
low in the cycle in which the logic behind them enters reset, so that these outputs move only
at clock edges and no port accepts a transfer while its logic is in reset. Every clock gate opens
while its level's reset is asserted.

A reset of one domain leaves the other domain running. The outcomes are given in
doc/interface.rst.

Configuration crosses from ``pclk`` to ``clk`` by a request and acknowledge handshake with held
data, and counters cross from ``clk`` to ``pclk`` by a snapshot that the APB side requests.
Every crossing goes through ``asd_sync``.

9 Size and lane count
=====================

The first complete synthesis of each level gave the cell counts in the following table, at SS
with the RVT and LVT cells (``make synth-LEVEL``, runs/bank_first_placement.rst). The lane count
was then chosen from them.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis (16 lanes)
     - At 18 lanes
   * - ``asd_bank``
     - 22,000
     - 12,107
     - 13,444
   * - ``asd_factor``
     - 19,000
     - 26,925
     - 27,552
   * - ``asd_top`` (own cells)
     - 13,000
     - 10,335
     - about 32,000

The lane count mainly sets the size of the bank, which came out at about half its estimate. The
largest allowed count, LANES = 18, comes nearest the estimate and also shortens interpolation
(14.0 to 18.1 cycles a constraint in the interpolation unit's own bench). Every module is
written for LANES from 12 to 18, and the top instantiates the partitions without a parameter
override, so the hardened bank and factorization views are built at 18.

The factorization partition is 45% over its estimate, mostly in the candidate unit's lane
registers. The top's own logic grew to about 2.5 times its estimate as prepare was completed:
ten parallel lanes of erasure decoding and the greedy multiplicity search keep prepare within
its 600 cycles (441), and hold about 3,100 registers.

10 Floorplan
============

The outline of each partition is derived from its synthesized cell area, grown by the scan flop
swap and by the 5% that placement repair adds (port buffers and upsized drivers, measured on both
partitions), over its utilization target (bank 54%, factorization 52%), plus the macros with their
halos. The placed and repaired cells then lie within 1 point of the target, which ``make
check-utilization`` holds. The top's outline is a 2:1 rectangle whose height is the largest of two
bank rows with the spine, the factorization partition, and the width that the west region needs
divided by two. The west region holds the two 256x128 buffers side by side (2 x 16.72 um) facing
each other, the western one MY and the eastern one R0, with their interface logic between them,
and needs 65.4 um.

The four banks sit two by two around a horizontal spine: ``u_bank0`` north-west (R0),
``u_bank1`` north-east (MY), ``u_bank2`` south-west (MX) and ``u_bank3`` south-east (R180). A
bank's exchange pins and ``clk`` lie on its spine-facing edge near its inner corner, so each
``xo_`` bit of ``u_bank0`` and ``u_bank2`` lies at the same x, as for ``u_bank1`` and
``u_bank3``. The pivot selection therefore works in two levels: a 2:1 pre-mux for each column
pair and the final selection with the spine registers at the centre. Within a bank the four
register files stand along the outer edge with their pins towards the lanes. The factorization
partition lies at the east end with its ``poly_`` and ``cand_`` pins facing the spine. The bank
columns are 10 um apart, and no plain channel between partitions is wider than 12 um.

The spine is 33.5 um high. About 1,350 nets cross its centre on the horizontal layers, some 62
tracks a micron: at 24 um they took 77% of the tracks and 38 gcell edges overflowed, at 35.5 um 61%
and none (runs/top_spine_congestion.rst). 33.5 um holds them near 65%. The spine holds the pivot
selection, the interpolation controller and the ``poly_`` path, so it is not a plain channel.

The bank's aspect is then chosen so that both bounds of the top meet. With the bank's core area
A = 4,466 um2 and core height h, the bank rows set a die height of 2 (h + 2.16) + 33.5 + 8, and the
west region, two bank columns, the factorization partition (70.1 um) and three 10 um channels and
margins need a width of 65.4 + 2 (A / h + 2.16) + 20 + 70.1 + 8. The 2:1 shape makes the width
twice the height, and both hold at h = 57.9 um, a core aspect of 1.335. A wider bank would need a
taller die for the west region, a taller one a taller die for its rows. The factorization
partition's memories stand in one column of 115.7 um, and its core takes the top's height less
the edge margins (151.2 um), which also spreads its ``poly_`` and ``cand_`` pins over 70% of its
spine-facing edge.

The outlines are given in the following table, from the floorplans of the frozen RTL
(``make floorplan-LEVEL``). The die's area is within the 53,500 um2 of the outline goal.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
   * - ``asd_bank``
     - 79.11 x 60.21
     - 4,763
   * - ``asd_factor``
     - 70.09 x 153.36
     - 10,749
   * - ``asd_top`` (die)
     - 324.00 x 162.00
     - 52,488

11 Power grid
=============

Partitions route signals on M1 to M6 and bring their supply out as M6 straps. The top routes
signals on M1 to M7. Its M8 and M9 mesh drops to the partitions' M6 pins and to its own M5 and M6
grid, and the west region, whose buffers draw 10 mW on about 2,800 um2, gets denser M8 and M9
straps. The block is fed from a bump array over it: 16 um pads, one of each rail every 40 um, the
two rails offset by 20 um. The power sources for IR analysis are the points where the M9 straps
cross a pad.

Static IR drop is shared between the levels because their drops add: at most 1.5% at the top to
the partitions' pins and at most 0.5% within each partition. The SRAM powers used for the
analysis are 1.5 mW (32x46), 2.5 mW (128x64), 3 mW (256x64) and 5 mW (256x128) at 830 MHz.
Section 14.3 gives those of the 900 MHz grade.

12 Clock structure
==================

Each partition builds its own tree from its ``clk`` pin, which lies on the spine-facing edge
beside the exchange pins. The top's tree drives the partitions' ``clk`` pins and the top's own
registers. The tree builder balances a partition pin against the latest register of its view,
which would clock the bank's exchange registers some 35 ps (placement estimate) to 70 ps (flat)
ahead of the spine registers. The port budgets count from the exchange registers' mean arrival, so
after the tree is built each ``clk`` pin is moved up the tree or given delay buffers until the
pin's arrival plus the partition's own mean insertion at its exchange registers meets the mean
arrival of the top registers that exchange with it, within 8 ps at SS. In every placement the mean
arrival at the bank's exchange registers must lie within 25 ps of that at the spine registers
that exchange with it, at SS and at FF, timed flat (``make clock-report``). SRAM clock pins join
the register tree of their level. ``scan_en`` gets a buffer tree of its own.

13 Test
=======

Every functional flop becomes an SDFHx1 scan flop after the floorplan, and chains are stitched
by location after a first global placement. SDFHx1 has only QN, so each chain inverts at every
flop. Each partition has four chains. The top joins them with its own segments into eight core
chains on ``clk`` (``scan_in[7:0]``), balanced within 10%, and the ``pclk`` flops form a ninth
chain (``scan_in[8]``). The reset synchronizers stay out of the chains, so no chain ends on a
synchronizer's first stage. Every clock gate is an ICGx1 behind ``asd_clock_gate`` with its test
enable on ``scan_en``.

The sign-off mode ``shift`` holds ``scan_en`` at 1, where an integrated clock gate passes no edge
in the timer, so the scan paths between gated registers get no hold check there. They are timed
flat on the final parasitics at both corners with ``scan_en`` left free and ``test_mode`` at 1,
its value through shift and capture, and that run fails on any register without a clock
(``make flat-timing``, sessions ``shift_free``).

14 Speed grades
===============

14.1 Grades
-----------

The block is made in two speed grades of one design, and both grades are built from the RTL in
rtl/. The 830 MHz grade serves lanes of 106.25 Gb/s, and the 900 MHz grade runs the core clock at 900 MHz for lanes of up to 115.2 Gb/s. In both grades
the core clock is the line rate divided by 128. Both grades stay products. The 900 MHz grade is
to be signed off by signoff/asd_bank_900.toml, signoff/asd_factor_900.toml and
signoff/asd_top_900.toml. Each includes its level's locked limits and changes exactly two of
them, the func period of ``clk`` and the SRAM powers of section 14.2.

The 900 MHz grade keeps the released footprints and pins, so it drops into the parent's eight
placements unchanged. Each level's sign-off holds the grade's layout to the released footprint of
that level (the 830 MHz partitions' routed layouts and the top's flow/asd_top/footprint.def) and
keeps its ports, pins, pin order and outline. The die stays 324.00 x 162.00 um and the
partition outlines those of section 10. A partition whose utilization target cannot be held in
its released outline drops its outline and pins from the kept set, with the measured reason
written down. The top keeps its outline and pins in every case.

14.2 Targets
------------

The targets of the 900 MHz grade are given in the following table beside those of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - 830 MHz (release 1.3)
     - 900 MHz
   * - ``clk`` in func, setup at SS (0.63 V, 100 C), hold at FF
     - 1,204.8 ps
     - 1,111.1 ps (1.1111 ns)
   * - Uncertainty, setup and hold
     - 36 ps and 8 ps
     - 36 ps and 8 ps
   * - Symbol stream and codeword stream, outside the block
     - 540 ps and 480 ps
     - 540 ps and 480 ps
   * - ``pclk``, APB outside the block each way
     - 100 MHz, 5 ns
     - 100 MHz, 5 ns
   * - Scan shift, both clocks
     - 100 MHz
     - 100 MHz
   * - Pivot exchange, outside the bank
     - one cycle each way, 65% reserved each way, split 68% out and 62% in
     - one cycle each way, 65% reserved each way, split as in release 1.3 until rebudgeted
   * - Utilization, bank and factorization
     - 54% and 52%, within 1 point
     - 54% and 52%, within 1 point
   * - Channels between partitions
     - at most 12 um
     - at most 12 um
   * - Signal routing, partitions and top
     - M1 to M6, M1 to M7 (M8 and M9 for power)
     - M1 to M6, M1 to M7 (M8 and M9 for power)
   * - SLVT share of cells, each level
     - at most 32% (0% used)
     - at most 32%
   * - Static IR, bank / factorization / top
     - 0.5% / 0.5% / 1.5%, 2% summed
     - 0.5% / 0.5% / 1.5%, 2% summed
   * - SRAM power for IR, 32x46 / 128x64 / 256x64 / 256x128
     - 1.5 / 2.5 / 3 / 5 mW
     - 1.63 / 2.72 / 3.26 / 5.43 mW
   * - Cycles per codeword
     - at most 4,096
     - at most 4,096
   * - Cells, bank / factorization / top's own
     - at most 44,000 / 38,000 / 26,000
     - at most 44,000 / 38,000 / 26,000
   * - Die area of the top
     - at most 53,500 um2
     - at most 53,500 um2, released outline kept

Full scan, clock gating and the single bank constraint set that closes in all four placements in
flat timing with extracted parasitics stand as in release 1.3.

14.3 Reasons
------------

Only the core period and the SRAM powers change. The symbol and codeword budgets stay in ns,
because they are the lane FEC's, whose timing does not scale with this block's clock. The
memories' dynamic power follows their access rate, which scales with the clock, so the SRAM powers
for IR analysis are those of section 11 scaled by 900/830 (1.627, 2.711, 3.253 and 5.422 mW) and
rounded up to 10 uW, so that the analysis never runs below the scaled figure. APB and scan shift
keep their 100 MHz, because neither is tied to the line rate. Every share of section 14.4 stays a share,
so its value in ps follows the period.

14.4 Budgets at 1,111.1 ps
--------------------------

The partition budgets at the new period are given in the following table. The last column is
the most time that the released flat timing used outside the partition for each group, in any
placement (``make port-budget`` of ``make eco-checks`` on release 1.3's layout, in the clean pass
of commit 4d81a23).

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 16 30

   * - Ports
     - Share
     - 830 MHz (ps)
     - 900 MHz (ps)
     - Used outside, release 1.3 (ps)
   * - ``xo_`` or ``xi_``, reserved
     - 65%
     - 783.1
     - 722.2
     - 686.3 out (u_bank3, xo_discrepancy[7]), 458.1 in (u_bank2, xi_coef[49])
   * - ``xo_``, release split
     - 68%
     - 819.3
     - 755.5
     - 686.3
   * - ``xi_``, release split
     - 62%
     - 747.0
     - 688.9
     - 458.1
   * - ``poly_``
     - 54%
     - 650.6
     - 600.0
     - 486.6 (poly_ready)
   * - ``cand_``
     - 46%
     - 554.2
     - 511.1
     - 367.7 (cand_valid)
   * - ``rst_n`` of the partitions
     - 50%
     - 602.4
     - 555.6
     - 207.3 (u_bank2)
   * - ``scan_in``, ``scan_out`` in func
     - 40%
     - 481.9
     - 444.4
     - 342.0 (u_bank3, scan_in[2])
   * - ``scan_en``, ``test_mode`` of the partitions
     - 25%
     - 301.2
     - 277.8
     - held constant

The exchange reserves 65% of the period outside the bank in each direction, 722.2 ps, and
1,444.4 ps over both. The release's split of
68% out and 62% in came from the first flat timing of the routed design, which used 732.3 ps
outside on the way out and 657.8 ps on the way in (run record "Flat timing of the routed design
and rebudget"). At 900 MHz that split leaves 69.2 ps beyond the released top's 686.3 ps out and
230.8 ps beyond its 458.1 ps in. An even split would leave 35.9 ps out. The grade started from the
release's split, and its one rebudget (section 14.7) moved each partition port group to where its
slack inside the partition and its margin outside were about even on the grade's first flat
timing, with the exchange's sum kept at 130%. The grade's shares are given in the following table.

===============================  ============  ============
Ports                            830 MHz       900 MHz
===============================  ============  ============
``xo_`` (out) / ``xi_`` (in)     68% / 62%     70% / 60%
``poly_`` / ``cand_``            54% / 46%     53% / 46%
``rst_n`` of the partitions      50%           40%
``scan_in``, ``scan_out``        40%           50%
``scan_en``, ``test_mode``       25%           25%
===============================  ============  ============

The run record "Speed grade 900 MHz, closure" (section 3) gives each group's slack before and
after.

The top's symbol and codeword budgets of 540 ps and 480 ps become 48.6% and 43.2% of the period.
The top's core scan ports keep 40% (444.4 ps). In shift every budget stays that of release 1.3.
The clock-crossing bound and the reset bound of section 8 are one core period, 1,111.1 ps, with
no hold check.

14.5 Throughput
---------------

The bound stays 4,096 cycles per codeword, 4,551.1 ns at 1.1111 ns. Release 1.3 measured 2,584
cycles on the workload (sign-off bench, clean pass of commit 4d81a23), 2,871.1 ns at the new
period and 1,512 cycles (37%) inside the bound. Cycle counts do not depend on the clock, so the
figure holds for the 900 MHz grade until its RTL changes. A lane codeword of 5,440 bits takes
47.2 ns at 115.2 Gb/s, which is 42.5 core cycles in both grades. The block therefore keeps up with
a lane in which at most one codeword in 96.4 is flagged at the bound, and one in 60.8 at the
measured figure, as in release 1.3.

14.6 Expected slack
-------------------

The following estimate takes release 1.3's signed-off setup slack of each level less 93.7 ps, the
difference of the two periods. It shows which levels need closure work. Paths to a partition port
lose only the part of the 93.7 ps that falls inside the partition, so the estimate is pessimistic
for them. Hold is checked at FF and does not depend on the period, so its estimate is release
1.3's figure.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Setup, release 1.3
     - Setup, 900 MHz estimate
     - Hold, release 1.3
   * - ``asd_bank``
     - +134.9 ps
     - +41.2 ps
     - +12.1 ps
   * - ``asd_factor``
     - +76.7 ps
     - -17.0 ps
     - +10.7 ps
   * - ``asd_top``
     - +86.1 ps
     - -7.6 ps
     - +13.1 ps
   * - Flat, whole design
     - +72.9 ps
     - -20.8 ps
     - +10.7 ps
   * - Flat, top ports
     - +139.9 ps
     - +46.2 ps
     - +13.1 ps

The level figures are those of the whole sign-off runs in the clean pass of commit 4d81a23 (the
top's from the run of signoff/asd_top_eco.toml), and the flat figures those of ``make
flat-timing`` in ``make eco-checks`` on release 1.3's layout in the same pass. By this estimate
the factorization partition, the top and the flat design need closure work, and the bank does
not.

14.7 Closure levers
-------------------

The levers are used in the following order, which is their order of cost.

1. Threshold-voltage mix. Release 1.3 uses no SLVT cells. Cells are swapped to SLVT only on paths
   that need it, within 32% at each level as ``make check-slvt`` measures it, and the leakage that
   the swap costs is reported beside release 1.3's.
2. Sizing, buffering, timing-driven placement, region placement, useful skew where the clock
   report shows room for it, and the clock tree, each justified from the path reports. Pin
   placement is open only to a partition that has dropped its pins under section 14.1.
3. RTL changes, only where a path report shows that the levers above cannot reach, each with that
   report named. Each is a change to the RTL in rtl/, from which both grades are built. A retimed
   or added pipeline stage keeps the cycle bound, passes the locked testbench and the mutants at
   least as release 1.3 does, and has the equivalence checker's proof where it is combinationally
   equal. Note that the testbench holds every record to its cycle (section 5.3), so a stage that
   moves a record in time fails the locked testbench.
4. One rebudget of the bank and factorization ports, from the first flat run at 900 MHz. Every
   bank port's budget and flat slack are recorded before and after, per placement.
