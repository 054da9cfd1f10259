Fanout through inverters
========================

The fanout check on the first routed database (``scripts/fanout_sinks.py``,
sinks counted through buffers and inverters, the next flop's scan input
included) found 134 functional flops over 24 sinks, the worst
``u_interp.stage8_head[0]`` clone with 73. The cloning script had counted
through buffers only and reported "largest left 24", so the overload sat
behind inverters that synthesis placed after Q, and the scan input that
stitching adds later made a 24-sink flop 25.

The cloning script (commit 7cd7efd) now counts through inverters too, clones
down to 23 sinks, takes a cloned flop's buffer and inverter tree apart, and
gives each clone its share of the true sinks directly and of the inverted
sinks through an inverter of its own at the group's centre. On a placement
run with 4 threads (``make place WORK_HOME=build/orfs_fanout``):

=============================== ============== ==============
figure                          before         after
=============================== ============== ==============
flops cloned / clones           48 / 105      153 / 233
largest fanout (check)          73, routed     24, placed
placed setup WNS                +0.196 ns      -0.315 ns
placed setup TNS                0              -8.20 ns
=============================== ============== ==============

The placed check and the early sign-off run pass on it. The cost is on the
walker's path into the selected-bracket register: a cloned read-slot flop now
drives its own inverter and a buffer before the front compare, -0.375 ns after
detailed placement. This change has not yet been carried through the clock
tree and routing; the first routed pass used the previous script.
