Detector algorithm
==================

This note defines one pair's detector bit for bit. The reference model follows it line by line, and the RTL must give the same outputs for every input stream. The pipeline that realizes it is described in the implementation plan, section Detector pipeline.

Symbols and samples
-------------------

A PAM-16 symbol has the index ``n`` (0 to 15) and the amplitude ``a = 2n - 15``. The index splits into a subset and a point within the subset:

- subset ``s = n mod 4`` (``n[1:0]``)
- point ``p = n div 4`` (``n[3:2]``)

The four hard bits of a symbol are ``n[3:0]``.

A sample is a 10-bit two's complement number. A noise-free sample of symbol ``a`` with no intersymbol interference is ``8a``, so the sixteen levels lie 16 apart, from -120 to 120. The spine replaces the sample of an invalid slot by zero, so the detector sees ``y = 0`` whenever the slot's valid bit is low.

The three postcursor taps are signed 8-bit numbers in units of 1/128. The interference that tap ``i`` adds for a past symbol ``a`` is

``T_i(a) = floor(tap_i * a / 16)``

(an arithmetic right shift by four of the 13-bit product).

Trellis and branch metrics
--------------------------

The trellis has four states. The state at time ``k`` is the subset of symbol ``k``. Every state can follow every state, so four branches enter each state.

Each state ``s`` keeps a survivor: a path metric ``PM_k(s)`` and the indices of the survivor's last three symbols, ``h0_k(s)`` (time ``k``), ``h1_k(s)`` and ``h2_k(s)``. Note that ``h0_k(s)`` always has subset ``s``.

The branch from state ``q`` at time ``k-1`` into state ``s`` at time ``k`` uses the survivor of ``q``:

#. residual ``r = y_k - T_1(a(h0_{k-1}(q))) - T_2(a(h1_{k-1}(q))) - T_3(a(h2_{k-1}(q)))``
#. point ``p`` = the number of thresholds ``64j + 16s - 88`` (``j`` = 0, 1, 2) that ``r`` reaches or exceeds
#. error ``e = r - (64p + 16s - 120)``
#. branch metric ``BM(q, s) = floor(min(|e|, 63)^2 / 32)``, from 0 to 124

The residual needs 11 bits and the branch metric 7 bits. The branch's symbol is ``n = 4p + s``.

Add-compare-select
------------------

Path metrics are 9-bit numbers that wrap. For two 9-bit metrics ``u`` and ``v``, ``u`` is better than ``v`` when ``(u - v) mod 512`` is 256 or more, and equal when the difference is zero. The spread of the four path metrics never exceeds 124, and a candidate exceeds the best by at most 248, so the wrapped comparison is exact.

For each state ``s``:

#. candidates ``c(q) = (PM_{k-1}(q) + BM(q, s)) mod 512`` for ``q`` = 0 to 3
#. the winner ``w`` is the best candidate; among equal candidates the lowest ``q`` wins
#. the runner-up ``v`` is the best of the other three, by the same rule
#. ``PM_k(s) = c(w)``
#. ``h0_k(s)`` = the symbol of the branch ``(w, s)``, ``h1_k(s) = h0_{k-1}(w)``, ``h2_k(s) = h1_{k-1}(w)``
#. the record of state ``s`` at time ``k``: predecessor ``w`` (2 bits), point of ``h0_k(s)`` (2 bits) and difference ``d = min(floor(((c(v) - c(w)) mod 512) / 2), 15)`` (4 bits)

The best state ``b_k`` at time ``k`` is the state with the best ``PM_k``, lowest index among equals. The tentative decision of symbol ``k`` is ``h0_k(b_k)``.

Start after reset
-----------------

Symbol 0 is the slot in the partition's input register in the first cycle after ``rst_n`` is released (one cycle after the spine's input station, which takes slot 0 at the first edge that samples ``sym_rst_n`` high). Every cycle from then on is a slot, valid or not.

Before symbol 0 (time ``k = -1``), every path metric is zero, and the survivor of state ``s`` holds ``h0 = s``, ``h1 = 0`` and ``h2 = 0``. No record exists before symbol 0, and no traceback reads below it.

Traceback and reliabilities
---------------------------

The update window ``U`` is a parameter of the partition, from 12 to 24 (16 as planned). Decided symbols come in rows of eight: row ``R`` holds symbols ``8R`` to ``8R + 7``.

Row ``R`` is decided from time ``S = 8R + 31 + U`` downwards:

#. Best path. ``B_S = b_S``, and ``B_{t-1}`` = the predecessor recorded for state ``B_t`` at time ``t``, for ``t`` from ``S`` down to ``8R + 1``.
#. Decisions. Symbol ``t`` of the row is ``n_t = 4 * point_t(B_t) + B_t``, where ``point_t`` is the point recorded at time ``t``.
#. Merges. Every time ``m`` from ``8R + 1`` to ``8R + 7 + U`` is a merge on the best path. Its competitor is a set of states that starts as the three states other than the predecessor of ``B_m``: ``C^m_{m-1} = {0,1,2,3} minus {pred_m(B_m)}``. Its difference is ``D_m = d_m(B_m)``, the difference recorded for ``B_m`` at time ``m``. Going down, ``C^m_{t-1}`` = the set of predecessors recorded at time ``t`` for the states in ``C^m_t``.
#. Disagreement. At time ``t``, the competitor of merge ``m`` disagrees on bit ``i`` when some state ``q`` in ``C^m_t`` has a symbol ``4 * point_t(q) + q`` whose bit ``i`` differs from bit ``i`` of ``n_t``.
#. Reliability. For symbol ``t`` of the row and bit ``i``, ``rel_t[i]`` is the smallest ``D_m`` over the merges ``m`` with ``t < m <= t + U`` whose competitor disagrees on bit ``i`` at time ``t``, and 15 when there is none.

Following the three losers as one set makes the reliability a lower bound: the recorded difference is the runner-up's, which no other loser beats, and a bit counts as disputed when any of the three paths disputes it. A merge within the decided row itself counts for the symbols below it, so each symbol of a row sees its own ``U`` merges.

The job for row ``R`` needs records up to time ``S``, so it can start only once symbol ``S`` has been recorded. At ``U = 16`` it uses six rows of records and at ``U = 24`` seven. The newest of them is taken from the record stream and the others from the memory.

Outputs
-------

Each decided symbol ``t`` leaves the partition with:

- ``det_hard = n_t``
- for each bit ``i``, the 6-bit signed ``det_llr[6i+5:6i]`` = ``2 * rel_t[i] + 1`` if bit ``i`` of ``n_t`` is 1, else ``-(2 * rel_t[i] + 1)`` (so from -31 to 31, never zero)
- ``det_revised`` = 1 when ``n_t`` differs from the tentative decision ``h0_t(b_t)``
- ``det_valid`` and ``det_frame`` as they entered with the sample

All of ``det_hard``, ``det_llr``, ``det_frame`` and ``det_revised`` are zero in a cycle where ``det_valid`` is low. Symbols leave in order, one per cycle, at a fixed latency of ``L0 + U`` cycles from the partition's input pins, for one constant ``L0`` and every ``U`` from 12 to 24.

Scaling and counters in the spine
---------------------------------

For each pair, with the 8-bit unsigned ``scale`` (16 is unity), each LLR becomes a 5-bit signed value of the same sign:

- magnitude ``m = floor(|llr| * scale / 16)``
- saturated when ``m > 15``; the output magnitude is ``min(m, 15)``
- the output is that magnitude, negated when ``llr`` is negative

``dec_hard``, ``dec_valid`` and ``dec_frame`` pass unchanged, and every ``dec`` output is zero in a cycle where ``dec_valid`` is low. The error counter of a pair counts valid symbols with ``det_revised`` set, and its saturation counter counts valid symbols in which at least one of the four LLRs saturated. Both are 32 bits wide and stop at 0xFFFFFFFF.

Configuration changes
---------------------

Every symbol is detected with one set of taps. A new set applies from the symbol that is at the partition's ``smp`` pins in the first cycle in which the ``cfg_tap`` pins carry it, and to every later symbol. Likewise a new scale applies from the symbol that is at the spine's scaling stage input (the partition's ``det`` pins) in the first cycle in which that stage's scale register carries it. The model takes the first symbol of each new setting as a parameter, since a commit crosses clock domains.
