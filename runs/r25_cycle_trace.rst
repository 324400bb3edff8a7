Workload cycle count at 1.176 and 1.000 ns, traced
===================================================

The workload test of the 1.1 bench reports its total length as ``FIGURE
cycles``, counted in ``clk`` cycles from time zero. Sign-off recorded 217,273
for 1.1 (``clk`` 1.176 ns) and 217,796 for the 1 GHz grade (1.000 ns), with
equal job, per-point and per-pose figures, and the difference had been put
down to the AHB configuration loads without a trace. Run r25 traces both
periods phase by phase on the 1.1 RTL, model and bench of ``build/eco/src``
(commit ``f3f59c6``, the copy checked equal to a fresh application of the
patches in ``eco/``).

How it was traced
-----------------

The bench is run unchanged, with ``scripts/cycle_trace/monitor.sv`` compiled
beside it as a second top. The monitor reads the bench's own variables and the
crossing's flops by hierarchical name and stamps each phase boundary with the
bench's ``cycle`` counter and the time in ns. The serial phases tile the run
from cycle 0 to the cycle at which the bench prints its figures:

- ``reset`` rows and ``reset release`` follow ``rst_n`` and ``hresetn`` up to
  ``checks_armed`` at the end of ``start_run``.
- An AHB group is a run of transfers without an idle bus cycle. It starts at
  the falling ``hclk`` edge at which the bench drives the first address and
  ends at the falling edge at which it takes the last response. Groups are
  named after the bench task that makes them (``wait_core_ready``,
  ``load_table``, ``apply_config`` with the case of the next frame).
- Per frame, ``ingest`` runs from the first beat taken to the beat that ends
  the frame, ``job`` from there to the first ``pose_tvalid`` (the bench's own
  ``job_cycles``), and ``readout`` to the packet's last beat.
- ``gap to X`` is the idle time before phase X.

Each AHB group also carries the time in which the four-phase crossing waited
on the core side (request and acknowledge differ) and, by difference, on the
fabric side. Both runs used the simulator command of
``CYCLE_TRACE_SIMULATE`` (``tools/tools.mk``) with simulator seed 1 and no
bench seed, pinned to cores 12-14::

  taskset -c 12-14 scripts/cycle_trace/run.sh build/cycle_trace/eco eco/design.json
  taskset -c 12-14 scripts/cycle_trace/run.sh build/cycle_trace/ghz build/ghz/design.json
  python3 scripts/cycle_trace/compare.py build/cycle_trace/eco/phases.tsv \
    build/cycle_trace/ghz/phases.tsv

The run script takes the period from the design description, as sign-off does,
and passes it as ``+period_ns``. Its table step fails unless the bench passes,
all four figures are printed, the bench ran at the requested period, the
serial phases are contiguous and sum to ``FIGURE cycles``, and the six
workload jobs average to ``FIGURE job_cycles``. The comparison repeats these
checks on both tables and their logs. The workload draws no random number that
moves its timing (no stream gaps, no pose stalls, no idle ``hsel``), and a
plain bench run at 1.000 ns with another simulator seed and ``+seed=5`` gave
the same four figures.

Results
-------

Both totals equal the recorded ``bench_cycles``::

  TRACE PASS clk 1.176 ns: 51 phases, 217273 cycles, equal to FIGURE cycles
  TRACE PASS clk 1.000 ns: 51 phases, 217796 cycles, equal to FIGURE cycles
  COMPARE PASS each run's serial phases sum to its FIGURE cycles (217273 and 217796); change +523 cycles

==================================  ===========  ============  ===========  ============  ======
Phase                               Start 1.176  Cycles 1.176  Start 1.000  Cycles 1.000  Change
==================================  ===========  ============  ===========  ============  ======
reset rst_n+hresetn                           0            22            0            20      -2
reset rst_n                                  22             0           20             1      +1
reset release                                22             8           21             8       0
gap to wait_core_ready                       30             0           29             1      +1
wait_core_ready                              30            15           30            15       0
gap to load_table                            45             2           45             3      +1
load_table                                   47         2,700           48         3,195    +495
gap to apply_config C_WORK+0              2,747             2        3,243             2       0
apply_config C_WORK+0                     2,749           151        3,245           178     +27
gap to C_WORK+0 ingest                    2,900             1        3,423             1       0
C_WORK+0 ingest                           2,901           287        3,424           287       0
C_WORK+0 job                              3,188        33,683        3,711        33,683       0
C_WORK+0 readout                         36,871            27       37,394            27       0
gap to C_WORK+1 ingest                   36,898             4       37,421             4       0
C_WORK+1 ingest                          36,902           287       37,425           287       0
C_WORK+1 job                             37,189        24,035       37,712        24,035       0
C_WORK+1 readout                         61,224            27       61,747            27       0
gap to C_WORK+2 ingest                   61,251             4       61,774             4       0
C_WORK+2 ingest                          61,255           287       61,778           287       0
C_WORK+2 job                             61,542        28,893       62,065        28,893       0
C_WORK+2 readout                         90,435            27       90,958            27       0
gap to C_WORK+3 ingest                   90,462             4       90,985             4       0
C_WORK+3 ingest                          90,466           287       90,989           287       0
C_WORK+3 job                             90,753        21,158       91,276        21,158       0
C_WORK+3 readout                        111,911            27      112,434            27       0
gap to C_WORK+4 ingest                  111,938             4      112,461             4       0
C_WORK+4 ingest                         111,942           287      112,465           287       0
C_WORK+4 job                            112,229        38,513      112,752        38,513       0
C_WORK+4 readout                        150,742            27      151,265            27       0
gap to C_WORK+5 ingest                  150,769             4      151,292             4       0
C_WORK+5 ingest                         150,773           287      151,296           287       0
C_WORK+5 job                            151,060        32,749      151,583        32,749       0
C_WORK+5 readout                        183,809            27      184,332            27       0
gap to C_FIG_A_SMALL ingest             183,836             4      184,359             4       0
C_FIG_A_SMALL ingest                    183,840           767      184,363           767       0
C_FIG_A_SMALL job                       184,607         4,212      185,130         4,212       0
C_FIG_A_SMALL readout                   188,819            27      189,342            27       0
gap to C_FIG_A_LARGE ingest             188,846             4      189,369             4       0
C_FIG_A_LARGE ingest                    188,850         3,071      189,373         3,071       0
C_FIG_A_LARGE job                       191,921        11,895      192,444        11,895       0
C_FIG_A_LARGE readout                   203,816            27      204,339            27       0
gap to C_FIG_B_SMALL ingest             203,843             4      204,366             4       0
C_FIG_B_SMALL ingest                    203,847           767      204,370           767       0
C_FIG_B_SMALL job                       204,614         2,843      205,137         2,843       0
C_FIG_B_SMALL readout                   207,457            27      207,980            27       0
gap to C_FIG_B_LARGE ingest             207,484             4      208,007             4       0
C_FIG_B_LARGE ingest                    207,488         3,071      208,011         3,071       0
C_FIG_B_LARGE job                       210,559         6,686      211,082         6,686       0
C_FIG_B_LARGE readout                   217,245            27      217,768            27       0
gap to FIGURE                           217,272             1      217,795             1       0
apply_config C_FIG_A_SMALL (*)          151,061           151      151,585           173     +22
serial sum                                            217,273                    217,796    +523
==================================  ===========  ============  ===========  ============  ======

(*) Written during the job of ``C_WORK+5`` and not in the sum.

By kind, the 523 cycles are +522 in the AHB groups, +2 in the gaps before
them and -1 in the start-up resets. Every ingest, job, readout and gap between
frames is equal cycle for cycle, and so are the four figures other than the
total (``job_cycles`` 29,838, ``score_cycles_per_point`` 5.000,
``pose_overhead_cycles`` 94.0).

Cause
-----

Each AHB transfer crosses into ``clk`` and back through the four-phase
handshake of ``cdc_handshake``. The request and its release each pass a
two-flop synchronizer into ``clk``, the acknowledge and its release each pass
one back into ``hclk``, and the slave ends the data phase on an ``hclk`` edge.
A transfer therefore lasts a whole number of ``hclk`` cycles. The faster
``clk`` changes the core side by at most 1 ns per transfer, which is less
than an ``hclk`` cycle and is taken up by the fabric side's wait for its next
edge.
The transfers keep their length in ns and are counted in shorter cycles.

==========================  =====  ========  ======  ==========  ==========  ==========
Group, per transfer         clk    ns        hclk    clk cycles  core ns     fabric ns
==========================  =====  ========  ======  ==========  ==========  ==========
``load_table``              1.176  24.805    9.92    21.09       11.845      12.959
``load_table``              1.000  24.961    9.98    24.96       10.887      14.074
``apply_config C_WORK+0``   1.176  19.722    7.89    16.78       7.853       11.869
``apply_config C_WORK+0``   1.000  19.722    7.89    19.78       7.711       12.011
``wait_core_ready``         1.176  17.500    7.00    15.00       6.300       11.200
``wait_core_ready``         1.000  15.000    6.00    15.00       6.900       8.100
==========================  =====  ========  ======  ==========  ==========  ==========

- ``load_table`` writes the 128 entries of the stopping table into the
  hypothesis RAM window. On the core side each write passes the request
  synchronizer and a read, capture, merge and write of the 64-bit row, about
  10 ``clk`` cycles, and in all it takes close to 10 ``hclk`` cycles. The
  group took 3,175.0 ns (1,270 ``hclk`` cycles) at 1.176 ns and 3,195.0 ns
  (1,278) at 1.000 ns, so it grew from 2,700 to 3,195 cycles. About 475 of
  the 495 cycles are the same time counted in shorter cycles, and 20 are the
  8 further ``hclk`` cycles. A count of each write's ``hclk`` cycles, made
  once beside the monitor and not kept, found about 9 of the 128 writes
  finishing in 9 cycles at 1.176 ns and one at 1.000 ns, the rest in 10.
- ``apply_config C_WORK+0`` (nine register writes) took 177.5 ns, 71 ``hclk``
  cycles, at both periods, which is 151 and 178 cycles (+27).
- ``wait_core_ready`` needed one read of SEED at both periods. It took 7
  ``hclk`` cycles at 1.176 ns and 6 at 1.000 ns, 15 ``clk`` cycles either way.
- The start-up holds both resets for 20 falling ``clk`` edges, releases
  ``hresetn`` at the next falling ``hclk`` edge and ``rst_n`` at the next
  falling ``clk`` edge. The wait for the ``hclk`` edge was 1.78 ns and 0.30 ns,
  so the resets took 22 and 21 cycles (-1). The release is 8 cycles at both.
  The gaps before ``wait_core_ready`` and ``load_table`` are the bench's wait
  for a falling ``hclk`` edge and grew by one cycle each.
- The configuration of the figure frames (``apply_config C_FIG_A_SMALL``)
  grew by 22 cycles as well, but it runs under the 32,749-cycle job of
  ``C_WORK+5`` and does not reach the total.

So the note on record holds: the configuration loads before the first frame,
and in them the 128 table writes, account for the whole difference. The
design's timing in ``clk`` cycles is unchanged. A total of the workload that
includes its start-up moves with the ``clk`` period for as long as ``hclk``
stays at 2.5 ns, and the job figures are the ones to compare across grades.

Checks seen failing
-------------------

Every check of the table step and the comparison was run once on a bad input
and failed with its own message: a table without its last row (serial phases
sum to 217,272, FIGURE cycles is 217,273), a row whose cycles are not end less
start, rows that do not join, a stray line in a table, a renamed phase, a log
without ``FIGURE cycles`` and one without ``BENCH PASS``, a job figure raised
by one, an unreadable or unknown monitor line, a ``TRACE ERROR`` line, a
monitor end four cycles off, a run at another period than requested, no
simulator command, a simulator that exits 1 and one that prints nothing.
The monitor's own error lines were seen in live runs. A first version that
ended AHB groups one ``hclk`` edge late reported a frame starting inside
``apply_config``, and the ``min_resets`` test, whose resets cut frames, gave
four ``TRACE ERROR`` lines.

Not traced
----------

- Only the workload test. The monitor's phase rules fit its serial order of
  resets, loads and frames, and tests with resets in mid-traffic are outside
  them.
- Only the project's simulator on the RTL. Sign-off runs the bench in
  Verilator, whose recorded totals these equal, but the monitor was not
  compiled there, and no netlist was simulated.
- Only the bench's phase of ``hclk`` (0.3 ns late at start). The number of
  writes that finish in 9 ``hclk`` cycles depends on it, so the total at
  another phase can differ. No other phase was tried.
- The core and fabric shares split the time by the state of request and
  acknowledge. The half ``hclk`` cycles at the ends of a group, where the bus
  and not the crossing waits, are counted on the side the crossing is in.
