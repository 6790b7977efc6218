SRAM reads in the workload (release 1.2)
========================================

The block reaches its ten SRAM macros through two wrappers. ``bdm_sram_512x32``
serves the eight sample banks (``g_sample_bank[k].u_bank``, bank k on side
k div 4) and ``bdm_sram_512x64`` the two state stores
(``g_state_store[s].u_store``). A wrapper registers the enable, write enable,
address and data in front of the macro, drives ``A_REN`` in every enabled cycle
without a write, and loads its read register in the cycle after a read. We
counted every macro access in an RTL run of the workload case, decided for each
read whether its consumer takes the word, and set the counts beside the macro
figures of sign-off's power check on release 1.2 (run P14).

Counts
------

The workload run takes 17,216 core cycles (146.333 us) and passes. Energies
use the typical Liberty's read energy, 36.0099 pJ on a 512x32 and 68.8967 pJ
on a 512x64, so they are estimates.

.. list-table::
   :header-rows: 1

   * - macro
     - writes
     - reads
     - used
     - unused
     - unused energy (nJ)
     - unused over 146.3 us (mW)
   * - ``g_sample_bank[0]``
     - 1,280
     - 2,557
     - 2,557
     - 0
     - 0
     - 0
   * - ``g_sample_bank[1]``
     - 1,280
     - 2,560
     - 2,560
     - 0
     - 0
     - 0
   * - ``g_sample_bank[2]``
     - 1,280
     - 2,556
     - 2,556
     - 0
     - 0
     - 0
   * - ``g_sample_bank[3]``
     - 1,280
     - 2,553
     - 2,553
     - 0
     - 0
     - 0
   * - ``g_sample_bank[4]``
     - 768
     - 1,532
     - 1,532
     - 0
     - 0
     - 0
   * - ``g_sample_bank[5]``
     - 768
     - 1,536
     - 1,536
     - 0
     - 0
     - 0
   * - ``g_sample_bank[6]``
     - 768
     - 1,533
     - 1,533
     - 0
     - 0
     - 0
   * - ``g_sample_bank[7]``
     - 768
     - 1,530
     - 1,530
     - 0
     - 0
     - 0
   * - ``g_state_store[0]``
     - 640
     - 471
     - 471
     - 0
     - 0
     - 0
   * - ``g_state_store[1]``
     - 384
     - 270
     - 270
     - 0
     - 0
     - 0

Every read in the workload is used, so a change that skips unused reads saves
nothing, in energy or in sign-off's figure. The wrappers never read in a cycle
that no unit asked for, because ``men`` is raised only by a replay read, a
trajectory fetch or a smoother read, and each of these has a consumer waiting
for the word.

Where the sample banks do spend energy twice is in the overlap of the replay's
taps. A symbol reads four consecutive samples and the next symbol starts two
samples later, so two of the four banks return the word that they gave the
symbol before. Of the 16,357 sample-bank reads, 8,165 are of the same word as
the bank's previous read with no write to it between (1,273 to 1,280 on each
bank of side 0, 762 to 768 on side 1). The state stores have none.

Rule for a used read
--------------------

A unit requests in cycle c, the wrapper registers the request at the end of c,
the macro reads at the end of c + 1, and the wrapper's read register loads at
the end of c + 2. A read is used when its consumer takes the word at the end of
c + 3 and then keeps or forwards it. The probe also requires the consumer's
register to hold the word that the macro gave.

- Sample bank k. The replay's arrival register (``sb_rdata_q``) loads every
  replay clock. The read is used when, in cycle c + 4, ``arrive_valid[3]`` is
  set with ``arrive_side[3]`` equal to the bank's side, since the replay then
  sends that side's four lanes to its word queue or straight to the resampler
  input. A tap outside the burst is zeroed there, but its bank is never read
  (``read_banks``), so every lane that was read is a kept tap.
- State store s, trajectory fetch. The capture register loads every trajectory
  clock. The read is used when ``arrive_valid[3]`` is set in cycle c + 4 with
  ``side_q`` equal to s, which loads words 13 to 15 into the next block's state.
- State store s, smoother read. The smoother catches the word at the end of
  c + 3 only when ``pending_valid[2]`` is set with its clock enabled and
  ``run_side`` equal to s. The read is used when, in cycle c + 4, the caught
  fields are loaded (``load_now`` with word 0 to 2 or 6 to 11, or word 12 into
  ``gains[12]`` at ``step_end``).

Words 2 and 12 use only their low field and word 15 only its low half. These
count as used, because the macro reads all 64 bits with ``A_BM`` tied high.

Reads per burst
---------------

.. list-table::
   :header-rows: 1

   * - bursts
     - symbols, blocks
     - sample-bank reads
     - trajectory reads
     - smoother reads
   * - 0
     - 1,024, 16
     - 4,094
     - 48
     - 153
   * - 1 to 12
     - 256, 4
     - 1,022 (1,021 in burst 9)
     - 12
     - 33

A burst of S symbols and K blocks takes 4S reads less the taps that fall
outside the burst, 3K trajectory reads, and 3 + 10(K - 1) smoother reads
(words 0 to 2 of the last block, then ten words for each earlier block).

Sign-off's macro figure
-----------------------

Run P14's power check gives 1.666 mW for the macros, 1.507 mW for the eight
512x32 banks and 0.160 mW for the two state stores. The check reads its own
copies of the kit's typical Liberty, which differ from the kit's files only in
the timing type of the ``A_DOUT`` arcs and one ``max_capacitance`` value. All
energy sits in scalar groups, most of it on ``A_CLK`` with a rise energy and a
zero fall energy.

.. list-table::
   :header-rows: 1

   * - ``A_CLK`` group, ``when``
     - 512x32 (pJ)
     - 512x64 (pJ)
   * - ``A_MEN & !A_WEN & A_REN`` (read)
     - 36.0099
     - 68.8967
   * - ``A_MEN & A_WEN & !A_REN`` (write)
     - 42.3165
     - 80.0160
   * - ``A_MEN & A_WEN & A_REN``
     - 47.6101
     - 91.4230
   * - ``!A_MEN & A_WEN & A_REN``
     - 1.2182
     - 2.1267
   * - ``!A_MEN & A_WEN & !A_REN``
     - 0.5389
     - 0.5537
   * - ``!A_MEN & !A_WEN & A_REN``
     - 0.3230
     - 0.3537
   * - ``A_MEN & !A_WEN & !A_REN``, ``!A_MEN & !A_WEN & !A_REN``
     - 0
     - 0

The input pins carry small groups split on ``A_MEN`` (``A_MEN`` itself 0.0874
and 0.0053 pJ on a 512x32, ``A_DIN`` and ``A_BM`` about 0.11 and 0.05 pJ a bit,
``A_ADDR`` about 0.01 pJ). ``A_DOUT`` has none.

The power check gives each pin density x (rise + fall) / 2 x P(when), summed
over its groups, and it evaluates P(when) with each pin of the condition
independent at its own duty. With the clock at 2.35291e8 transitions a second
this charges a read group 36.0099 pJ a cycle, weighted by
P(``A_MEN``) x (1 - P(``A_WEN``)) x P(``A_REN``). The wrapper makes ``A_REN``
equal to ``A_MEN & !A_WEN``, so the true weight is P(``A_REN``) alone. On bank 0
(duties 0.2229, 0.0744 and 0.1485 in the activity) the check takes 0.0306
where the reads fill 0.1485 of the cycles, and it counts them at 0.206 of their
energy. Writes come out at m x (1 - r) = 0.190 of theirs, and the group with all
three pins high, which the wrapper never drives, takes 13.8 uW on bank 0. This
formula gives every macro's internal power in the check's per-instance file to
four digits.

.. list-table::
   :header-rows: 1

   * - macros
     - read group (uW)
     - write group (uW)
     - other ``A_CLK`` groups (uW)
     - input pins (uW)
     - switching and leakage (uW)
     - sign-off total (uW)
     - reads and writes x energy (uW)
   * - 8 x 512x32
     - 711.7
     - 389.0
     - 122.8
     - 269.7
     - 13.7
     - 1,507.0
     - 4,025.1 + 2,368.8
   * - 2 x 512x64
     - 18.5
     - 29.9
     - 6.4
     - 102.4
     - 2.4
     - 159.5
     - 348.9 + 560.0

The last column counts the accesses of the RTL run at their Liberty energies.
The duties of P14's activity times 17,216 cycles give the same reads and writes
on every macro (for example 0.148527 x 17,216 = 2,557.0 on bank 0), so the
netlist run and the RTL run agree access for access. The check's macro figure is
therefore about a fifth of the energy that the Liberty assigns to those
accesses (1.22 against 6.39 mW on the ``A_CLK`` groups of the sample banks).

Savings in sign-off's figure
----------------------------

One read fewer lowers both P(``A_MEN``) and P(``A_REN``) by 1/17,216. The
check's figure falls by 108 nW on a bank of side 0, 67 nW on a bank of side 1,
65 nW on state store 0 and 39 nW on state store 1, against 246 nW (512x32) and
471 nW (512x64) for the read's own energy over the run. On a sample bank about
a fifth of the drop comes from the write group and the group with all three
pins high, because P(``A_MEN``) weights them too.

.. list-table::
   :header-rows: 1

   * - RTL change
     - reads removed
     - sign-off macro figure
     - Liberty energy over the run
   * - skip unused reads
     - 0
     - 0
     - 0
   * - skip repeated sample-bank reads
     - 8,165
     - about -0.63 mW (1.67 to about 1.03 mW)
     - -2.01 mW

The second row is an estimate on P14's activity. It takes the extra
``A_MEN`` and ``A_REN`` toggles into account (6.6 uW), leaves the address pins
as they are and leaves out the registers that the change adds. Against release
1.2's 91.4 mW it is 0.7%.

Proposed change
---------------

No change is needed for unused reads. For repeated reads, the enable would be
qualified in ``bdm_replay``, in the issue logic that forms ``sb_men``. Each of
the four lanes keeps the row it last read (``held_row``) and a valid bit
(``held_valid``), loaded on each read of that lane and cleared at ``start`` and
on a row write on ``side_q`` to the held row. The read becomes
``read_here = issue && side_q == bank_side && read_banks[bank] && !word_held[bank]``
with ``word_held[bank] = held_valid[bank] && held_row[bank] == read_row[bank]``.

The data path needs nothing else. The wrapper's read register keeps the last
word read from its bank until the next read, and the replay's arrival register
loads every replay clock, so in the arrival cycle of a skipped read the lane
still carries the held word. A read of the same bank one cycle later loads the
read register at the same edge as the arrival register, which therefore still
takes the held word. The entry queue, ``arrive_valid`` and the credit count
move with ``issue`` as before. The change adds 40 registers and four 9-bit
compares, and it must pass the mutant check before it enters the flow.

How the figures were made
-------------------------

The probe ``scripts/sram_reads.sv`` is bound into ``bdm_channel`` and reads
the wrappers' registered enables, address and macro output, and the consumer
registers named above. ``scripts/sram_reads.py`` builds the testbench with it
under Verilator 5.046 (4 jobs, behavioural SRAM models) and runs the workload
case with the plusargs of sign-off's activity run::

    python3 scripts/sram_reads.py
    ...
    g_sample_bank[0].u_bank.u_sram         3837    1280    2557    2557       0    1277     0.000    0.0000
    ...
    g_state_store[1].u_store.u_sram         654     384     270     270       0       0     0.000    0.0000
    total sample                                          16357   16357       0    8165              0.0000
    total state                                             741     741       0       0              0.0000
    SRAM READS PASS 10 macros, 13 bursts

The script fails unless the bench prints ``BENCH PASS``, the probe reports
once, and all ten macros and the bursts have every count. It also fails where
a consumer takes a word with no read behind it, or holds a word other than the
macro's. We saw it fail on each kind of bad input:

- a hierarchy path to ``g_state_store[2]``: ``Can't find definition of 'u_store'``, then ``SRAM READS FAIL verilator exited with 1``;
- the bind aimed at a module that is not in the design: ``FAIL 0 probe summary lines, expected 1``;
- the consumer stages one cycle early: ``FAIL 180 consumer arrivals with no read behind them``;
- the replay's lane of the neighbouring bank compared: ``FAIL sample[0]: 2557 used of 2557 reads, 2557 words that the consumer did not hold``;
- a log without ``BENCH PASS``, without the line of ``g_state_store[1]``, or with a field that is not a number (``--log``): one finding each.

The sign-off figures come from P14's per-instance power file, its activity
file and its two macro Liberty files. We did not run the power check again.

What was not checked
--------------------

- Only the workload case was counted, since sign-off's activity comes from it.
- The proposed change was neither made nor simulated, so its saving rests on
  the arithmetic above and on P14's activity. A new layout's activity would
  give its figure in sign-off.
- The rule for a used read follows the consumers to their first register and
  the smoother's load. It does not follow a word through the resampler.
- The check's treatment of ``when`` conditions was read from OpenSTA's power
  code and confirmed only by matching the per-instance figures.
