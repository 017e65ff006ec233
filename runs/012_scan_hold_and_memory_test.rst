================================================
012 SRAM hold in scan shift, and the memory test
================================================

Runs ``link-011`` and ``top-011`` left one surviving mutant without a proof: the read enable of
bank 5's macro tied to 1 (``rtl/lib/sram_128x64.sv:59``, sign-off's survivor 10 at the
partition). No testbench run drove ``scan_en``, so nothing checked the rule of the
specification, section Scan, that every SRAM wrapper holds its read and write enables at 0
while ``test_mode`` and ``scan_en`` are both 1. Sign-off's bench also planted its stuck-at-1
cells in link 0's macros only, while its mutant check draws changes in every partition of the
top.

Changes
-------

- A new testbench run, ``test=scan_hold``, with a monitor bound by module name to each of the
  88 macro models. It runs traffic until the sweep reports timeouts and every macro has been
  read and written, then holds ``test_mode`` and ``scan_en`` at 1 for 48 core cycles with
  traffic still arriving, and fails on any read or write enable at a macro pin in that window.
  It fails unless exactly 88 monitors are attached. A reset and the default values follow.
- The first ``test=mbist_fault`` run of both designs plants its stuck-at-1 cell (word 45, bit
  62) in all 88 macros instead of link 0's 11. In link 3's bank 5 that cell is found before the
  stuck-at-0 cell at word 77, which the run therefore no longer reports. The project's own
  memory test on the final netlists keeps the run with link 0 only, in which link 3's bank 5
  reports word 77 and the other macros of links 1 to 7 pass.
- ``make test`` now runs ``make sim`` (all 13 testbench runs) and the survivor proofs with
  their self-test.

Sign-off's design check does not allow the monitors in its bench::

   fail bench/inside: 2 places where the bench reaches inside the design:
        tb/mtr_tb.sv:2416 bind fakeregfile_128x64, tb/mtr_tb.sv:2417 bind fakeregfile_64x64

and its bench takes at most 12 runs (``fail bench/runs: 13 runs (at most 12)``). The monitors
therefore stand in a file that only the project's simulations compile, and ``test=scan_hold``
runs in ``make sim`` and CI, not in sign-off's bench. Sign-off's mutant check replays its own
bench runs only, so it still counts the read-enable mutant as a survivor.

The run seen to fail
--------------------

On scratch copies of the repository, not committed:

=================================================  ===========================================
change                                             ``test=scan_hold``
=================================================  ===========================================
``ren_in`` of ``sram_128x64`` tied to 1            FAIL, 64 macros with 48 reads in the window,
                                                   every other run passes
``wen_in`` of ``sram_64x64`` tied to 1             FAIL, 24 macros with 48 writes in the window
the ``fakeregfile_64x64`` bind removed             FAIL, 64 monitors attached, expected 88
=================================================  ===========================================

One line of the first::

   ERROR at cycle 1529 (1911000): mtr_tb.dut.u_link0.g_bank[0].u_bank.u_sram.u_macro.u_pin_monitor: 48 reads and 0 writes in the hold window

``test=scan_hold`` also passed on the flat final netlists of both levels in the simulator
(seeds 1 to 3 and all ones), with the scan outputs moving in all 48 cycles of the window.

Clean checkout
--------------

``make signoff SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 1d551a2 and
exited 0 after 112 minutes. The layouts of both levels came out as those of run 011, and both
whole runs ended in SIGNOFF PASS with every figure that ``runs/signoff.csv`` records unchanged;
sign-off's report differs from run 011's only in the simulator's time. The partition's,
``link-012``::

   PASS  bench        15 of 15 items passed, 906 s
   PASS  mutants      2 of 2 items passed, 1412 s
           note: survivor 10 (all): rtl/lib/sram_128x64.sv:59: g_bank[5].u_bank.u_sram.u_collar.mem_ren stuck at 1 at pin ren_in of g_bank[5].u_bank.u_sram.u_macro
           note: survivor 105 (control): rtl/link/timeout_sweep.sv:66: g_bank[0].u_bank.rst_n stuck at 1 in 'pointer[b] <= 7'd0;', in the logic of u_sweep.pointer
   SIGNOFF PASS mtr_link: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The top's, ``top-012``::

   PASS  slack        84 of 84 items passed, 667 s
   PASS  mutants      2 of 2 items passed, 2750 s
           note: survivor 26 (all): rtl/link/check_unit.sv:101: bit 1 of 'oldest - chk_entry[S][61:30]' stuck at 0, in the logic of u_link7.u_check.g_response[0].late (Yosys's $sub, pin Y, bit 1 of 32)
           note: survivor 103 (control): rtl/link/table_bank.sv:50: bit 0 of a constant inverted in 'signed'(now - head[31:0]) >= 0', in the logic of u_link2.g_bank[7].u_bank.expire
   SIGNOFF PASS mtr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The own checks that followed passed with the figures of run 011: flat timing setup +34.9 ps
and hold +6.2 ps, skew 23.1 ps in a partition and 34.5 ps (SS) through the hierarchy, the scan
shift of all 136 chains, both memory test runs on the final netlists (``stuck-at-0 cell planted
in 1 macros, stuck-at-1 cell in 88`` in the second), the four-state reset simulation, SLVT 1.8%
and 7.5%, utilization 53.0% and the summed drop of 2.03%.

Sign-off's lock check was not applicable in the clone, which has no lock folder beside it.
Sign-off still counts the same four survivors; three are proved equal by
``make prove-survivors`` and the fourth is caught by ``test=scan_hold``.
