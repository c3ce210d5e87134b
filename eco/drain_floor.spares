# Metal-only change of release 1.4.1 (eco/drain_floor.patch): the drain timers see DRAIN_CYCLES raised to 32
# when it is below 32. The register keeps the value written, for the read-back and its own hold.

# The loads of a split register that reach only these ends take the new value; every other load keeps the register.
ends u_ur.drained[*]

# REGISTERS
# name, instance, output pin; a name stands for the value on that pin (QN: the register's complement)
register q0  u_regs.drain_setting[0]  QN
register q1  u_regs.drain_setting[1]  QN
register q2  u_regs.drain_setting[2]  QN
register q3  u_regs.drain_setting[3]  QN
register q4  u_regs.drain_setting[4]  QN
register q5  u_regs.drain_setting[5]  QN
register q6  u_regs.drain_setting[6]  QN
register q7  u_regs.drain_setting[7]  QN
register q8  u_regs.drain_setting[8]  QN
register q9  u_regs.drain_setting[9]  QN
register q10 u_regs.drain_setting[10] QN
register q11 u_regs.drain_setting[11] QN

# BELOW 32
gate hi56   nand2 q5 q6        # d5 | d6
gate hi78   nand2 q7 q8        # d7 | d8
gate hi910  nand2 q9 q10       # d9 | d10
gate lo58   nor2  hi56 hi78    # none of d5 to d8
gate d11    inv   q11
gate lo911  nor2  hi910 d11    # none of d9 to d11
gate high   nand2 lo58 lo911   # d5 | ... | d11
gate low    inv   high         # setting below 32

# FLOORED BITS
# Bits 0 to 4 are cleared below 32 and bit 5 is set, which gives 32.
gate f0  nor2  q0 low
gate f1  nor2  q1 low
gate f2  nor2  q2 low
gate f3  nor2  q3 low
gate f4  nor2  q4 low
gate f5  nand2 q5 high
gate n0  inv   f0
gate n1  inv   f1
gate n2  inv   f2
gate n3  inv   f3
gate n4  inv   f4
gate n5  inv   f5

# SPLITS
# The output net of the register, with the loads that reach the ends, is driven by the gate in the register's
# polarity; the register drives a new net with the other loads.
split q0 n0
split q1 n1
split q2 n2
split q3 n3
split q4 n4
split q5 n5
