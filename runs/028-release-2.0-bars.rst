028: release 2.0 with the release bars
======================================

``signoff run signoff/dpc64.toml -j 4 --release`` on the layout of run 027
in the work tree (commits up to 26fb0d3, the same layout, netlist and
parasitics; 62 minutes at 4 threads, beside a CI run of 1167faf for its
first 18 minutes)::

  PASS  goals        8 of 8 items passed
  PASS  record       26 of 26 items passed
  SIGNOFF PASS dpc64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure matched the record that run 027 wrote (26 of 26 within 2%).
The release bars add an audit of the timing setup at each corner, which
took about 45 minutes of the run on 2.0.

Not run here: the clean checkout. The clean ``make signoff`` that signs off
2.0 with 1.0 and 1.4.1 is still to be made.
