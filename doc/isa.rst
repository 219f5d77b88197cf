Instruction set and op format
=============================

The unit decodes a variable-length instruction set into fixed 128-bit internal
ops, in the manner of the decoder of Karaki and Akkary, Multiple Instruction
Sets Architecture (MISA), section II: a length decoder finds each instruction,
three translation tables D1, D2 and D3 turn it into one, two or three ops, and
a sequencer ROM emits longer sequences of four to eight ops.

Instruction format
------------------

An instruction is one to three 32-bit dwords, stored little-endian and dword
aligned. Dword 0 holds the opcode and the operand fields.

======  ========  ==============================================
bits    field     meaning
======  ========  ==============================================
31:24   opcode    operation; bit 7 selects an immediate dword
23:16   d         destination register
15:8    a         source register A
7:0     b         source register B, or 0xFF for the literal
======  ========  ==============================================

The length in dwords is ``1 + opcode[7] + (b == 0xFF)``, so it follows from
dword 0 alone. When ``opcode[7]`` is set, dword 1 is the immediate. When ``b``
is 0xFF, the last dword of the instruction is a 32-bit literal. An
instruction can start at any dword and can cross a 32-byte line boundary.
Code must not run past the top of the 48-bit address space.

Opcode map
----------

``opcode[6:4]`` is the group, ``f = opcode[3:0]`` the function and
``s = opcode[2:0]`` the sequence number. Every one of the 256 opcodes is
defined.

=========  ==========  =========  ======  ==============================
group      opcodes     ops        branch  expansion
=========  ==========  =========  ======  ==============================
0 to 3     x00 to x3F  1          no      D1
4          x40 to x4F  2          no      D2
5          x50 to x5F  3          no      D3
6          x60 to x6F  4 to 8     no      sequencer ROM, sequence ``s``
7          x70 to x7F  1          yes     D1
=========  ==========  =========  ======  ==============================

Here ``x`` stands for either value of ``opcode[7]``. The op count of a
sequence is ``SEQ_LEN[s]``:

===  ===  ===  ===  ===  ===  ===  ===  ===
s    0    1    2    3    4    5    6    7
===  ===  ===  ===  ===  ===  ===  ===  ===
ops  4    5    6    7    8    8    6    4
===  ===  ===  ===  ===  ===  ===  ===  ===

Op format
---------

=======  =======  ==================================================
bits     field    value
=======  =======  ==================================================
127:120  uop      internal operation code, from the table entry
119:112  dst      destination, from the entry's destination select
111:104  src_a    source A, from the entry's A select
103:96   src_b    source B, from the entry's B select
95:64    imm      dword 1 when ``opcode[7]`` is set, else 0
63:32    lit      the literal when ``b`` is 0xFF, else 0
31:29    step     index of the op within its instruction, 0 to 7
28       last     set on the instruction's last op
27       branch   set on the op of a group 7 instruction
26:25    length   instruction length in dwords, 1 to 3
24:0     pc       bits 26:2 of the instruction's address
=======  =======  ==================================================

Every op of an instruction carries the same ``imm``, ``lit``, ``length`` and
``pc``.

A uop code names an internal operation, not an instruction, so one code can
come from several tables. For example opcode 0x85 under D1 and step 0 of
opcode 0x45 under D2 both give uop 0x85. The ``step``, ``last`` and ``branch``
fields tell the ops of one instruction apart.

Expansion tables
----------------

Each table entry gives a uop and three operand selects. A select of ``D``,
``A`` or ``B`` takes the instruction's field, and ``T0`` and ``T1`` name the
temporary registers 0xF0 and 0xF1.

D1, groups 0 to 3 and 7: one op, ``uop = opcode``, ``dst = D``, ``src_a = A``,
``src_b = B``.

D2, group 4:

====  ==========================  ====  ====  ====
step  uop                         dst   a     b
====  ==========================  ====  ====  ====
0     ``0x80 | f``                T0    A     B
1     ``0x90 | f``                D     D     T0
====  ==========================  ====  ====  ====

D3, group 5:

====  ==========================  ====  ====  ====
step  uop                         dst   a     b
====  ==========================  ====  ====  ====
0     ``0xC0 | f``                T0    A     B
1     ``0xD0 | f``                T1    T0    D
2     ``0xE0 | f``                D     T1    T0
====  ==========================  ====  ====  ====

Sequencer ROM
-------------

The ROM has 64 entries addressed by ``{s, step}``. For sequence ``s`` of
``n = SEQ_LEN[s]`` ops, entry ``step`` (below ``n``) holds:

- ``uop = 0x40 | (s << 3) | step``;
- ``dst = T0`` for even steps and ``T1`` for odd steps, except ``dst = D`` on
  step ``n - 1``;
- ``src_a = A`` on step 0, otherwise the destination of step ``step - 1``;
- ``src_b = B`` on step 0 and on the last step, otherwise ``D``.

Entries at or above ``n`` are never read and hold zero.

Throughput bound
----------------

The cache returns one 32-byte half line per cycle to one of the four
partitions. Four ops per cycle therefore need at most 8 fetched bytes for each
delivered op, counted over the whole line, so that bytes skipped after a taken
branch count too. A stream of single-op instructions of one dword needs 4
bytes per op. A stream of three-dword single-op instructions needs 12, and
reaches at most 2.67 ops per cycle for the unit.
