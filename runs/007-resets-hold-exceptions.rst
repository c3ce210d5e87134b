007: reset crossings, hold margins, fixed outline and the exceptions
====================================================================

Run 006 failed crossings on two counts. The output copy of the reset
synchronizer's second stage made stage 1 feed two flops, and the crossing
search found 8,385 paths from the reset pins to functional flops in mode
``func``, where ``scan_mode`` is held at 0:

::

  fail unlisted/func: 8385 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
          u_ring.u_ack_sync.sync (ring_clk), rst_n (asynchronous) to u_xbar.ur_had_port[7] (clk)
  fail reset/rst_n: rst_n to u_rst_core.stage1: stage 1 of 2 (u_rst_core.stage1) must feed one
          flip-flop of its own clock and nothing else, and feeds u_rst_core.stage2, u_rst_core.stage2_outputs

The netlist was at fault, not the search. Synthesis had kept the
synchronizer's border but built the bypass mux of one output as an OA222
with a consensus term, ``(~scan_mode | rst_n) & (scan_mode | s) & (rst_n |
s)``. With ``scan_mode`` at 0 the third term still passes ``rst_n``, so
case analysis cannot cut it. Commit e515a3d takes the output copy out, lets
the last stage drive two bypass cells (reset tree and output gating), and
builds each bypass from a kit AO22 with ``scan_mode`` on the gate beside the
raw pin. The latency stays at two edges both ways. ``reset_core``,
``reset_min`` and the rest of the bench pass, as do coverage and mutants.

The same bypass explains the 37,208 excepted endpoints of run 006: the
``set_max_delay`` and hold false path from ``rst_n`` covered every flop
that the consensus term reached. ``make exceptions`` now lists the
endpoints under each exception, by mode, and fails where an exception of
mode ``func`` covers a path that the clock or a budget should time. On this
run's placed layout:

====== ===================================================== =========
mode   exception                                             endpoints
====== ===================================================== =========
func   max delay 1,111 ps and hold false path, clk to ring   35
func   max delay 1,111 ps and hold false path, ring to clk   26
func   max delay and hold false path from ``rst_n``          3
func   max delay and hold false path from ``ring_rst_n``     3
func   max delay and hold false path from ``scan_in[*]``     8
func   max delay and hold false path to ``scan_out[*]``      8
func   all exceptions                                        83
shift  from ``rst_n`` (bypass active)                        8,374
shift  from the functional inputs (each group)               16 to 524
shift  to the functional outputs                             234
shift  all exceptions                                        9,202
====== ===================================================== =========

The three endpoints from each reset pin are the first stage and the two
bypass inputs. Each clock-to-clock bound starts at a ``u_ring.cross_*``
register, and the scan ports reach only the chain ends. In mode ``shift``
the reset pins reach the flops through the bypass, and the functional ports
carry nothing, by design. The check refused a copy of the constraints with
a false path from ``port_contain`` (``make exceptions-selftest``).
Sign-off's own count fell from 37,208 to 20,480 excepted endpoints.

Hold buffers were 12,753 of the 87,896 placed cells of run 006, and 7,715
of them fed only scan inputs. The hold repair kept 20 ps in hand at every
end, although only the SRAM inputs need it. The flow now adds 15 ps of hold
uncertainty on the SRAM clock pins inside the session and keeps 5 ps
elsewhere, drops the hold repair on ideal clocks, and follows the hold
repair with a second setup pass. The die is fixed at 130.464 x 194.400 um.

Full sign-off (``signoff run signoff/dpc.toml -j 4``, 39 min, at commit
444c7b9 with the RTL of e515a3d): SIGNOFF FAIL, 25 checks passed.
crossings failed only because its three pending rows no longer had a
failure under them, and record because the figures moved from run 006.

::

  PASS  slack        36 of 36 items passed, 722 s
  PASS  gatesim      24 of 24 items passed, 1954 s
  FAIL  crossings    6 of 9 items passed, 654 s
          fail pending/unlisted/func: nothing fails under the pending row dpc:crossings:unlisted/func: remove the row
  OPEN  drc          3 of 4 items passed, 1969 s
          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (14.34, 42.80) in dpc
  OPEN  ir           0 of 2 items passed, 2107 s
          fail drop/VDD: 3.6661 % (at most 3), 25.7 mV at g_bank[2].u_bank.u_macro (78.052, 123.408)
          fail drop/VSS: 3.5859 % (at most 3), 25.1 mV at g_bank[2].u_bank.u_macro (78.052, 123.024)

=============================== =================== ===================
figure                          run 006             run 007
=============================== =================== ===================
synthesized cells               68,360              69,043
placed cells                    87,896              81,179
hold buffers                    12,753              7,056
cell area                       11,234 um²          10,702 um²
setup slack SS / TT / FF        +61.8 / +213 / +295 +64.5 / +221 / +305 ps
hold slack SS / TT / FF         +40.3 / +25.7 / +18 +23.3 / +16.0 / +8.2 ps
clock insertion, skew at SS     268.6-312.8, 44.1   253.5-288.8, 35.3 ps
excepted endpoints (sign-off)   37,208              20,480
power (workload)                93.9 mW             92.2 mW
IR drop VDD / VSS               3.69 / 3.61%        3.67 / 3.59%
=============================== =================== ===================

The power report explains the drop. Of 92.2 mW, the macros draw 66.2 mW,
registers 11.7, the clock network 7.3 and logic 7.0. Each scoreboard bank
draws 4.85 mW from its two clock pins alone, which toggle at every edge
whatever the enables, and the bank column holds more than half of the
block's current in 17 x 153 um, east of the middle. Run 008 takes that
current at its source and adds strap layers.

Not checked here: DRC in the 224 windows that the deck did not draw.
