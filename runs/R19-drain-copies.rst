Four copies of the drain choice (R19)
=====================================

The whole sign-off run SO18 on R18 left setup at SS -52.1 ps on 40 of
24,408 endpoints, 39 of them bank write words. The worst path starts at
one bit of bank 0's registered drain choice,
``u_update_queue.g_bank[0].bank_oldest[4]``, and runs through five
placement buffers (fan-out 14, 6, 22, 14 and 15) to the 16:1 AND-OR select
and ``u_bank_0.tag_word[81]``. Each bit of the one-hot choice selects its
entry's whole write word: 8 set bits, 4 controls, 128 presence and 128
tag bits, 268 select gates spread along the bank's write word registers.
The global route read the class short: at global routing R18's write
words had +10.8 ps (the design's worst) and the detailed route took 63 ps
more.

Change
------

``rtl/sf_update_queue.sv`` (the commit before this record) holds the choice in four
copies per bank, loaded from the same next-state term, each driving a
quarter of the word: copy 0 the controls, the set and presence bits 63 to
0 and the queue's own state, copies 1 to 3 presence bits 127 to 64 and tag
bits 63 to 0 and 127 to 64. ``(* keep *)`` on the ``always_ff`` keeps
Yosys from merging the copies (on the variable alone it did not).
Assertions hold every copy equal to copy 0, and copy 0 equal to the
waiting entry with none ahead. It is cycle for cycle the same design.
Synthesis keeps 64 choice flops per bank, 192 flops more than before.

Checks on the new RTL
---------------------

``signoff run signoff/sf_slice.toml --only lock,design,bench,coverage,mutants``
(3 threads, beside the release run): all five pass. Bench 16 of 16, lookup
rate 100%, latency 6 cycles; mutants keep the same four survivors (9, 11,
18, 26), 26 of 30 caught. ``equiv`` was not run: it needs the final
database, and R19 stopped at global routing.

Flow to global routing
----------------------

``make grt NUM_CORES=6`` at nice 19 beside the release run. The probe
(endpoint classes of the setup slack within 60 ps, global-routing
parasitics, at SS, in the same script on both databases) against R20,
which repeats R18 stage for stage:

========================================  ==================  ==================
figure at global routing                  R20 (as R18)        R19
========================================  ==================  ==================
first repair, before: setup, FF hold      -255.5, -98.7 ps    -165.9, -47.3 ps
  (endpoints failing setup)               (1,541)             (730)
second repair, before: setup, hold        -149.0, -40.3 ps    -195.1, -105.4 ps
second repair, after: setup, hold         +10.8, -4.1 ps      +7.6, -20.6 ps
resized by the second repair              1,315               1,001
delay cells put by the hold chains        302                 1,262
  (endpoints still negative)              (0)                 (8)
write words within 60 ps (worst)          112 (+10.8 ps)      1 (+16.8 ps)
update queue within 60 ps (worst)         995 (+15.6 ps)      684 (+14.7 ps)
way check R3 within 60 ps (worst)         466 (+15.2 ps)      357 (+7.6 ps)
R4 within 60 ps (worst)                   200 (+14.7 ps)      128 (+15.7 ps)
fan-out of a choice net after placement   up to 13            up to 25
bank 0's worst write word                 +23.8 ps            +76.4 ps
========================================  ==================  ==================

The write words leave the critical set: one endpoint within 60 ps where
R18 had 112, and bank 0's worst write-word path gains 52.6 ps. What the
class loses to the detailed route (63 ps in R18) was not measured, since
R19 was not routed. Hold at FF after the second repair is worse (-20.6 ps
with 8 endpoints the hold chains could not reach), and the cause was not
read. Not yet run: detailed routing, the final stage, and the sign-off
checks that need them (equiv, gatesim, rtl, slack on extracted parasitics).

Hold repair after the tree, and the RTL taken back
---------------------------------------------------

Read afterwards from R19's flow log (stage ``4_1_cts``) against R20's:
the hold repair after the tree found 5,547 endpoints under its 15 ps
margin (R20: 2,217), the worst -86.9 ps at ``u_ingress.r0_data[35]`` (a
lookup input register), and put 5,370 hold buffers (R20: 193, +1.6% of
area) in 3,912 seconds (R20: 393); the setup repair at the second global
routing repair took 1,971 seconds (R20: 14). R19 ran on 6 threads at
nice 19 beside the release run and R20 on 8, so the times are not
comparable. The thread count is not the cause of the count: the same
RTL taken to the tree on 8 threads, beside release run R21, found the
same 5,547 endpoints, and was stopped in its hold repair.
A probe of the two trees after their repair (``4_cts.odb``, placement
estimates, FF) reads the worst clk hold skew as 308.6 ps on R19, from
``u_update_queue.g_entry[0].tag_word[57]`` (404.4 ps of latency) to
``u_bank_0.tag_word[57]`` (668.4 ps), against 173.5 ps on R20: the tree
built on R19's placement gives bank 0's write-word registers about
180 ps more latency than R20's worst leaf. Why the placement of the four
copies leads the tree there was not read. With the flow about an hour
and a half longer on it, a release run on this RTL would not end within one working session, so the
RTL of the release is that of 7d929d2 again (the change reverted), and
R19 stays the measurement of the change at global routing.
