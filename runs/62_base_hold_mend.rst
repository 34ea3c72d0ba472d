Run 62: the base of run 61 with the hold mend of the ECO stage
================================================================

Run 61 took the base through the final revision's global-routing settings.
At sign-off it read -9.5 ps of setup at SS on 6 endpoints and an operand read
margin of +35.9 ps, but hold failed at TT and FF
(``runs/61_base_resistance_aware_fitted_rc.rst``). The new route of the
changed nets took hold over the extraction from +5.0 to -1.6 ps at FF, and
the threshold-voltage session's setup swaps took it to -5.3 ps. The misses
are scan connections between read-line registers
(``registers.operand_line[187]`` QN straight to ``registers.operand_line[318]``
SI), whose capture clocks come through a useful-skew buffer of the ECO
stage.

Run 62 is run 61's database after the slew and hold session and its new
route (``5_4_eco_slew.odb``, in run 61's clone), through the
threshold-voltage session of commit 1701049, the final stage, views,
``make targets``, ``signoff run signoff/history_unit.toml --record`` and the
project's checks. Two changes to that session come in:

- **Hold mend (``flow/eco_hold.tcl``).** After the swaps, each endpoint under
  3 ps of hold at FF is taken, worst first. First the cells of its data path
  are tried a flavour slower, the launching register among them. Then the
  buffer that clocks the capturing register alone (a useful-skew buffer) and
  the buffers of its branch are tried a flavour faster. Last, the capturing
  register is tried a flavour slower, or else faster. Each cell is one trial,
  kept only where the endpoint gains and the whole design's hold, setup, TNS,
  operand slack and skew limit hold.
- **Skew limit.** The useful-skew step by flavour allows a register to come
  up to 54 ps after the mean, where it allowed 50. Run 61's one large setup
  miss at sign-off was a write into register word 25, -9.5 ps. A trial that
  would have clocked that word later was stopped at +52.9 ps. The session
  reads the latest register 2.9 ps above sign-off's port-register figure
  (+48.9 against 46.0 ps in run 61), so 54 ps in session stands about 8 ps
  inside sign-off's 58.8 ps.

Probe
-----

A session that ran only the hold mend on run 61's ECO result (nothing
written) read, over the same extraction:

.. code-block:: text

   eco_vt: before the hold mend
   worst slack max -8.8
   worst slack min -5.3
   eco_vt: hold mend: 21 trials, 14 kept, worst hold +0.9 ps
   worst slack max -8.8
   worst slack min 0.9

A first form without the capture branch's buffers reached -0.0 ps. Run 62's
session read the trials' figures in place; commit 1701049 reads them through
``flow/eco_trial.tcl``, and the probe, repeated in that form on the same
database, gave the same trials line for line.

Threshold-voltage session
-------------------------

.. code-block:: text

   eco_vt: before the swaps (extracted parasitics)
   worst slack max -15.0
   worst slack min -1.6
   eco_vt: after the setup swaps
   worst slack max -18.7
   worst slack min -5.3
   eco_vt: useful skew by flavour: 8 buffers tried, 5 kept
   eco_vt: after the skew swaps
   worst slack max -9.5
   eco_vt: before the early clocks, the constraints read again
   worst slack max -8.5
   eco_vt: early storage clocks: 55 trials, 71 cells to SLVT, storage mean 360.4 ps, operand +30.6 ps
   eco_vt: early clocks: 64 trials, 76 cells to SLVT, operand +37.4 ps
   eco_vt: hold pass 1: 9 register endpoints under +3.0 ps
   eco_vt: hold pass 2: 3 register endpoints under +3.0 ps
   eco_vt: hold mend: 21 trials, 13 kept, worst hold +1.0 ps
   eco_vt: after the hold mend
   worst slack max -6.4
   worst slack min 1.0
   tns max -10.8
   eco_vt: 509 setup swaps; SLVT 18511 of 64927 standard cells (28.5%)

With the wider limit, the step kept a slower top-level buffer
(``clkbuf_1_1__f_clk``, latest register +51.0 ps), where run 61 had stopped it.
The session ended at -6.4 ps (run 61: -8.8 ps). The hold mend took five
registers to LVT (four read lines and one of the crossbar's held data) and
eight clock buffers to SLVT (five useful-skew buffers and three leaves). Its
endpoints are all scan connections.

Sign-off
--------

The final stage, views and ``make targets`` followed (13:11 and 13:12), and
``signoff run signoff/history_unit.toml --record`` ran from 14:34 to 14:50:

.. code-block:: text

   fail setup/func/SS: -0.006193 ns (at least 0), writeback_valid[0] to registers.slice[39].bit_slice.word[25].value$_DFF_P_/D; 3 of 15665 endpoints miss, by 0.01008 ns in all
   pass output_setup/func/SS: 0.037072 ns, registers.operand_line[918]$_SDFFE_PP0P_/QN to operand_data[59]
   pass hold/func/SS: 0.012943 ns; hold/func/TT: 0.007026 ns; hold/func/FF: 0.001007 ns, registers.operand_line[7]$_SDFFE_PP0P_/QN to registers.operand_line[40]$_SDFFE_PP0P_/SI
   pass port_skew/func/SS/clk: 0.050181 ns (at most 0.0588), registers.slice[60].bit_slice.word[25].value$_DFF_P_/CLK
   SIGNOFF OPEN history_unit-base (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make targets``:

.. code-block:: text

   FAIL    operand read margin +37.1 ps (registers.operand_line[918]$_SDFFE_PP0P_/QN to operand_data[59]), limit +40.0 ps
   figure  register-file clock leaves 337.4 min, 360.4 mean, 397.7 max ps over 2048 pins
   pass    slvt share 28.5% (18511 of 64927 standard cells), limit 32%

Setup at SS misses by 6.2 ps on 3 endpoints (TNS -0.010 ns), and the setup
slack class is the only one open. Run 37, of the RTL before commit 9c3b16f,
read -9.2 ps on 17. Setup at TT and FF reads +54.3 and +84.6 ps. Hold passes
at every corner, with +1.0 ps at FF on a scan connection between read lines.
The port-register skew is 50.2, 36.6 and 30.7 ps at SS, TT and FF (limit
58.8 ps), register word 25 the latest. The operand read margin is +37.1 ps
(run 37: +23.1 ps). IR drop reads 2.06% on VDD and 1.94% on VSS, power on the
workload 77.0 mW, and the route 848.4 mm with 0 violations. The worst signal
slew is 318 ps at SS (limit 320 ps), on ``place17430/A``.

The worst path runs from ``writeback_valid[0]`` through the write decode to
register word 25's data pin. Every cell on it is SLVT, two hold buffers among
them. Word 25's storage clock is the latest of
the port registers, so a later capture clock has 8.6 ps of skew left.

The project's checks on run 62's database: four-state reset, pass; scan
shift, pass (7 x 1,009 core flops and 280 ring flops, 2,034 shift cycles);
starting utilization 44.1%; the targets bad-input test, pass. The excerpts
in ``doc/signoff/`` and ``doc/layout.png`` are of this run.

Run 62 is the base's build of record for the RTL of commit 9c3b16f. Its
global-routing settings are the final revision's, which ``flow/config.mk``
now gives both revisions, so that ``make`` rebuilds it.
