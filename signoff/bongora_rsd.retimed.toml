# Registers that the rtl check cannot pair by name, included by every
# configuration of the block (release 1.0, ECO 1 and each one added after).
#
# The check's RTL reader keeps an unpacked array as one flat vector when a
# process writes it whole (delta <= delta_update in rsd_slow_engine,
# s1_point_value <= point_value_next in rsd_syndrome), and splits it into one
# signal per element when every write names an element (theta, slot_value
# and the other register arrays). Synthesis names every register by element
# and bit, so these two arrays read delta[103] on the RTL side and
# delta[12][7] in the netlist, and pair with nothing (run r14). Each bit is
# still its own flip-flop, one for one, with nothing moved or merged.
#
# Their next states are proved by the equivalence proof of each
# configuration's synthesized netlist against its RTL (make equiv and make
# eco1-equiv, part of make signoff), and the sign-off equiv check proves the
# final netlist against that synthesized netlist. Inside the rtl check, what
# these registers feed rests on its random runs.
[[retimed]]
registers = ["g_engine[0].u_engine.delta", "g_engine[1].u_engine.delta", "g_engine[2].u_engine.delta",
  "g_engine[3].u_engine.delta", "u_syndrome.s1_point_value"]
reason = "named apart, not moved: the check's RTL reader keeps these arrays, which a process writes whole, as one flat vector (delta[103]) while the netlist names each flip-flop by element and bit (delta[12][7]); every bit keeps its own flip-flop, the equivalence proof of the synthesized netlist against the RTL proves their next states, and what they feed rests on the check's random runs"
