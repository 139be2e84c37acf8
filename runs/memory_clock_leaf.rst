..
   ----------------------------------------------------------------------------
   memory_clock_leaf.rst -- memory clock pins on the register tree
   ----------------------------------------------------------------------------

=================================
Memory clock pins and their leaf
=================================

The clock stage takes the memories' clock pins off the clock net before the
tree is built, so that the tree builder does not put them on a macro tree
of their own, and hangs them on the register tree afterwards
(``flow/lib/clock_pins.tcl``). Three ways of hanging them were run on the
bank, each through the whole flow to the final report, and the last two on
the factorization partition too.

In the first run both pins of each register file (``rclk`` and ``wclk``)
joined the nearest register leaf net. Each pin has 25 fF in the memory's
Liberty view, so a leaf built for about 24 flops of 0.6 fF each carried
three times its load. The final SS report showed::

  network latency lane_weight[126]$_DFF_P_/CLK     206.76 (min)
  network latency u_mem2.u_macro/rclk              367.05 (max)

The memories were clocked some 115 ps after their registers, so every
write port became a hold path. The clock stage inserted 1,739 hold cells,
and a census of the final database put about 150 of them on the register
files' write inputs and the rest on scan inputs and data inputs of the
registers.

In the second run each memory got a buffer of its own, a copy of the
nearest leaf's driver fed from that driver's input. Repair then sized the
copies down to BUFx4f, which drove the 50 fF with a slew of 197 ps and a
latency of 341.7 ps at SS::

  23.17   95.97   73.93  203.35 ^ clkbuf_3_5__f_clk/Y (BUFx4_ASAP7_75t_R)
  50.26  197.20  133.26  336.61 ^ clock_leaf_u_mem1_u_macro/Y (BUFx4f_ASAP7_75t_R)

That run also gave the buffer and its net the same name, which broke
sign-off's netlist reader (bank_signoff_first.rst). In the third run the
memory's buffer is a BUFx12f under dont_touch, named ``clkbuf_memory_*``
with its net ``clknet_memory_*``::

  26.87  110.44   79.73  210.72 ^ clkbuf_3_5__f_clk/Y (BUFx4_ASAP7_75t_R)
  50.30   76.33   80.73  291.45 ^ clkbuf_memory_u_mem1_u_macro/Y (BUFx12f_ASAP7_75t_R)

The table below gives the final figures of the three runs. Hold cells are
those that the clock and global-route stages inserted.

====================  ==========  ==========  ==========  ==========  ===========
Figure                Shared      Own copy    BUFx12f     Own copy    BUFx12f
                      (bank)      (bank)      (bank)      (factor)    (factor)
====================  ==========  ==========  ==========  ==========  ===========
Memory latency, SS    367.1 ps    341.7 ps    297.0 ps    320.7 ps    not read
Memory pin slew, SS   not read    197.2 ps    76.3 ps     not read    not read
Hold cells            1,739       1,625       1,442       839         600
Setup WNS, SS         +144.1 ps   +131.3 ps   +136.7 ps   +33.7 ps    +31.2 ps
Hold WNS, FF          +10.0 ps    +8.8 ps     +10.7 ps    +12.2 ps    +10.9 ps
Cell area             2,250.6     2,229.6     2,213.3     4,579.0     4,549.8
Router violations     0           0           0           0           0
====================  ==========  ==========  ==========  ==========  ===========

The memories are still about 45 ps later than the registers' mean of some
250 ps, because the BUFx12f's input loads its parent net. A driver one
level higher in the tree would close that gap. The worst setup paths of
both partitions are register to register and do not touch a memory.
