Drain registers in the register-by-register comparison
======================================================

The sign-off configuration listed every register of the drain under
``[[retimed]]``, because the sign-off's register-by-register comparison of the
netlist with the RTL (check ``rtl``) had flagged them, while the equivalence
run proved the netlist equal to the RTL. Synthesis keeps register names and
polarity and is not asked to retime, so the entry named no optimization.

The check was run without the entry on the synthesized netlist of commit
``8d3b4ac``, written out as an unplaced DEF:

::

   FAIL  rtl          5 of 6 items passed, 542 s
           fail registers: 3084 of 21966 registers' next states differ from the RTL:
           u_drain.row_buffer[0][0], u_drain.row_buffer[0][1000], ... and 3079 more

The 3,084 registers were the 3,072 bits of the drain's row buffers and its 12
zero flags, and nothing else. The synthesis log shows every one of the
drain's 3,391 registers kept, none merged, none constant and none retimed. Both
were unpacked arrays (``row_buffer [SETS][LANES][4]`` of 64 bits,
``row_zero [SETS][LANES]``). Synthesis named the buffer bits as one joined
row of 3,072 bits and kept the flags as 12 separate names, while the RTL
reader of the check takes each array as one padded word of 4,096 and 16 bits.
The comparison therefore paired netlist bits with other RTL bits. That
pairing is read from the names in the two tools' outputs; the check's own
code was not read.

Both arrays were declared as packed vectors, with the same registers and
statements, and the entry was removed:

::

   PASS  rtl          6 of 6 items passed, 192 s
   registers pass 21966 of 21966 registers' next states proved equal to the RTL

The equivalence run on the same netlist gave EQUIVALENT. Synthesis gave
103,007 cells against 102,995 before. The whole sign-off run ``release-3``
ran the check on the routed layout of the released RTL with no
``[[retimed]]`` entry (``07_release_1_0.rst``).
