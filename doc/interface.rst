Basenji-LME interface
=====================

Basenji-LME takes 32x32 regions on a 256-bit AXI4-Stream from the NoC and
sends the predicted 16x16 tiles on a 128-bit AXI4-Stream to the display
compositor. A request and acknowledge port on its own clock gives access to
the registers. This page specifies what you see at these ports.

Top ports
---------

=============  ===  =====  =======  =============================================
Port           Dir  Width  Clock    Use
=============  ===  =====  =======  =============================================
clk            in   1               core clock, 1.0 GHz
rst_n          in   1               core reset, asynchronous assert, active low
reg_clk        in   1               register port clock, 100 MHz
reg_rst_n      in   1               register port reset, asynchronous, active low
s_axis_tvalid  in   1      clk      ingest beat valid
s_axis_tready  out  1      clk      ingest beat accepted when both are high
s_axis_tdata   in   256    clk      four pixels
s_axis_tlast   in   1      clk      last beat of a region
s_axis_tuser   in   17     clk      bit 0 first beat of a region, 16:1 tile tag
m_axis_tvalid  out  1      clk      output beat valid
m_axis_tready  in   1      clk      compositor ready
m_axis_tdata   out  128    clk      four RGBA8 pixels
m_axis_tlast   out  1      clk      last beat of a tile
m_axis_tuser   out  17     clk      bit 0 first beat of a tile, 16:1 tile tag
reg_req        in   1      reg_clk  access request
reg_we         in   1      reg_clk  1 for a write
reg_addr       in   16     reg_clk  byte address
reg_wdata      in   32     reg_clk  write data
reg_ack        out  1      reg_clk  access done
reg_rdata      out  32     reg_clk  read data, valid while reg_ack is high
scan_en        in   1               scan shift enable
test_mode      in   1               scan test mode
scan_in        in   54              chain inputs
scan_out       out  54              chain outputs
=============  ===  =====  =======  =============================================

Every input is sampled by a register at the port and every output is driven
by one. ``s_axis_tready`` and ``m_axis_tvalid`` are each their port register
gated by the core reset, which is asserted asynchronously. The handshake
inputs ``s_axis_tvalid``, ``s_axis_tuser[0]`` and ``m_axis_tready`` also drive
a few gates ahead of their registers, within their input budgets, because a
registered ``s_axis_tready`` must stay high for a whole region and low outside
a region that cannot be admitted. Ingest, register port, clocks and scan pins
are on the west edge and the output pins on the east edge.

Pixel format
------------

A pixel is 64 bits. A beat carries four horizontally adjacent pixels, the
leftmost in bits 63:0.

=====  =========================================
Bits   Field
=====  =========================================
7:0    red
15:8   green
23:16  blue
31:24  alpha
47:32  depth, unsigned, smaller is nearer
55:48  motion x, signed quarter pixels per frame
63:56  motion y, signed quarter pixels per frame
=====  =========================================

Ingest
------

A region is 32 rows of 8 beats, 256 beats in all. Rows 8 to 23, which hold
the tile interior, are sent first, then rows 0 to 7, then rows 24 to 31, each
row left to right. Beat k of the region therefore carries row
r = 8 + k/8 for k < 128, r = (k - 128)/8 for 128 <= k < 192 and
r = 24 + (k - 192)/8 otherwise, and columns 4 (k mod 8) to 4 (k mod 8) + 3.

The first beat of a region has ``s_axis_tuser[0]`` set and carries the tile
tag in ``s_axis_tuser[16:1]``. The tag and bit 0 are ignored on other beats.
``s_axis_tlast`` should be set on beat 255 alone.

Framing. The ingest counts 256 beats from a start beat. A beat that arrives
outside a region and has no start flag is accepted and dropped. Within a
region the beats are taken by count, whatever their flags, and the region
always completes, so every admitted region leaves as one tile of 64 beats.
The following set sticky ``STATUS`` bits:

==============  ========================================================
STATUS bit      Set when
==============  ========================================================
0 start_error   a beat inside a region (beats 1 to 255) has tuser[0] set
1 last_missing  beat 255 of a region has tlast clear
2 last_early    a beat inside a region, other than beat 255, has tlast set
3 drop          a beat outside a region has no start flag and is dropped
==============  ========================================================

A start beat inside a region is taken as that region's data, so the next
region starts at the next start beat after the region completes.

Admission. ``s_axis_tready`` is high inside a region. Outside a region it is
high only when the next region can be admitted: its lane is free, the fitter
is free and ``CTRL.enable`` is set. Regions go to lanes 0, 1, 2, 3, 0 and so
on, starting from lane 0 after a core reset. An admitted region is never
stalled, so ``s_axis_tready`` stays high for its 256 beats. In steady traffic
a region can be admitted every 256 cycles. A lane takes a new region only
while it holds at most one tile that has not been read out, so while the
output is stalled at most 8 admitted regions wait in the lanes.

Output
------

Each admitted region leaves as one tile of 64 beats, in the order the regions
were admitted. Beat k carries output pixels 4k to 4k + 3, pixel p being at
tile coordinates (p mod 16, p / 16), the leftmost in bits 31:0. Each pixel is
RGBA8 as in the pixel format. ``m_axis_tuser[0]`` is set on beat 0 and
``m_axis_tuser[16:1]`` carries the tag on every beat of the tile.
``m_axis_tlast`` is set on beat 63. A beat is held while ``m_axis_tready`` is
low, and the output accepts any pattern of ``m_axis_tready``.

With no output stall, beat 0 of a tile leaves at most 1056 cycles after the
first beat of its region was accepted: the last source read comes before cycle
1024 by the schedule of the design plan, and grant, pipeline and output path
take at most 32 cycles more.

The pixel values are those of the arithmetic in the design plan, with the
parameters that the fitter computed from the same region and the
``TIME_SCALE`` value sampled for that tile.

Registers
---------

Addresses are byte addresses of 32-bit registers. Only the addresses in the
table are mapped. Every other address, including one that is not a multiple
of 4, reads zero, and a write to it or to a read-only field is acknowledged
and ignored. Bits outside the listed fields read zero and ignore writes.
``TILES_IN``, ``TILES_OUT`` and the ``STATUS`` bits step within 8 cycles of the
port transfer that they count.

=======  ==========  ======  ==========  =========================================
Address  Name        Access  Reset       Fields
=======  ==========  ======  ==========  =========================================
0x0000   ID          RO      0x4C4D4501  block identifier and version 1
0x0004   CTRL        RW      0x00000001  bit 0 enable
0x0008   TIME_SCALE  RW      0x00008000  15:0 scale, display time in 1/32768 frame
0x000C   STATUS      RW1C    0x00000000  3:0 framing errors, see Ingest
0x0010   TILES_IN    RO      0x00000000  regions admitted, wraps at 2^32
0x0014   TILES_OUT   RO      0x00000000  tiles whose beat 63 was accepted
0x0018   FIT_LAST    RO      0x00000000  the last solved tile, see below
=======  ==========  ======  ==========  =========================================

=============  ================================================================
FIT_LAST bits  Field
=============  ================================================================
5:0            threshold t
8              near layer fallback (n < 3, empty included, or zero determinant)
9              far layer fallback
10             near layer clamp
11             far layer clamp
12             near layer empty
13             far layer empty
=============  ================================================================

The split always keeps the lowest used bin in the near layer, so bit 12 is
never set. The far layer is empty only when every interior depth falls in one
bin. ``FIT_LAST`` takes a tile's value at most 240 cycles after its beat 255 is
accepted and keeps it until the next tile's solve ends.

``CTRL.enable`` is read when a region would start. Clearing it stops
admission at the next region boundary, and regions already admitted still
leave. ``TIME_SCALE`` is sampled by the fitter once per tile, when the solve
of that tile starts. The value that applies to a tile is the one written
before its first beat is accepted. A write acknowledged later than 300 cycles
after its beat 255 applies to the next tile, and a write between may apply to
either.

Register access
~~~~~~~~~~~~~~~

The port uses a four-phase handshake on ``reg_clk``. You raise ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and hold them until
``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high. You then
lower ``reg_req``, and ``reg_ack`` falls afterwards. A new request may start
once ``reg_ack`` is low. Outside a core reset, ``reg_ack`` rises within 7
``reg_clk`` cycles of ``reg_req``, and a write takes effect in the core before
``reg_ack`` rises. You can stop ``reg_clk`` between accesses, because the core
does not use it.

When requests meet on one register the outcome is:

==================================================  ======================================
Case                                                Outcome
==================================================  ======================================
STATUS write of one and a new error in one cycle    the bit stays set
TILES_IN or TILES_OUT read while the counter steps  the value before or after, never a mix
Write of CTRL.enable during a region                applies from the next region boundary
Write of TIME_SCALE during a solve                  applies to the next tile
Read of FIT_LAST while a solve ends                 the old or the new value, never a mix
==================================================  ======================================

Read data are captured in one ``clk`` cycle and held until the next access.

Resets
------

Both resets are asserted asynchronously and released synchronously inside
the block. They may be asserted in any order and at any time.

=========  ===================  ===============================================
Reset      Minimum low time     Effect of this reset alone
=========  ===================  ===============================================
rst_n      16 cycles of clk     discards every region and tile in flight
reg_rst_n  4 cycles of reg_clk  abandons a register access, keeps the registers
=========  ===================  ===============================================

Core reset alone. All regions and tiles in flight are discarded and the
registers, counters and status return to their reset values. An output tile
in progress stops without its ``m_axis_tlast``, so the compositor must be
reset with the core. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the
fall of ``rst_n``, at every ``clk`` edge at which it is low, and at the first
four rising ``clk`` edges after it rises, and no beat is transferred in that
time. The earliest ingest beat after a reset is taken at the 10th rising edge
after ``rst_n`` rises. The two outputs fall after the delay from the ``rst_n``
pin through the reset synchronizers, which the integration notes give. At an
edge that follows the fall of ``rst_n`` by less than that delay and the
output budget, the NoC or the compositor can still see the old value.

A register access in progress when ``rst_n`` falls either completes before
the reset or is served after the release, and is never repeated. A read that
completes before the reset returns the value before it, and a write that takes
effect before the reset is then cleared by it. A request that arrives during
the reset is served when the reset ends.

Register port reset alone. ``reg_ack`` can still be high at the first
``reg_clk`` edge of the reset, for an access performed before it, and is low
from then until the release. No request is taken during the reset, and a
request that is still high when the reset ends is served after it. An access
in progress is abandoned. A write that was in progress may or may not
have been performed, and the master must repeat it. The registers keep their
values.

Both resets at power-up must overlap, each held for its minimum time.

Scan
----

``test_mode`` holds every clock gate open and takes both resets straight
from the pins. With ``scan_en`` high the flops shift from ``scan_in[k]`` to
``scan_out[k]``. ``scan_out`` is inverted or not per chain, as the chain
table of the integration notes says. Chains 0 to 9 are in the top (chain 9 on
``reg_clk``), 10 to 21 in the fitter and 22 + 8 m to 29 + 8 m in lane m.

Partition ports
---------------

Every partition port is registered inside the partition. Both partitions have
``clk``, ``rst_n`` (synchronous, already synchronized by the top),
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``, 8 chains in a lane
and 12 in the fitter.

Lane (``lme_lane``):

=========  ===  =====  ====================================================
Port       Dir  Width  Use
=========  ===  =====  ====================================================
ing_valid  in   1      ingest beat for this lane
ing_start  in   1      beat 0 of the region
ing_data   in   256    beat data
ing_free   out  1      the lane can take a new region
par_valid  in   1      parameter word for this lane
par_index  in   2      word number, 0 to 3
par_data   in   64     parameter word
out_grant  in   1      one-cycle pulse: send the next tile when it is ready
out_ready  in   1      output may advance; low stops new bank reads
out_valid  out  1      output beat
out_last   out  1      beat 63 of the tile
out_data   out  128    four pixels
=========  ===  =====  ====================================================

Fitter (``lme_fitter``):

==============  ===  =====  ======================================================================
Port            Dir  Width  Use
==============  ===  =====  ======================================================================
fit_valid       in   1      interior beat (rows 8 to 23, beats 2 to 5 of a row)
fit_start       in   1      first interior beat of a region
fit_data        in   128    four pixels as {motion, depth}, leftmost in 31:0
fit_free        out  1      the fitter can take a new region
cfg_time_scale  in   16     TIME_SCALE.scale
sts_fit_last    out  16     FIT_LAST bits 15:0, changes while the tile's parameter words are sent
par_valid       out  1      parameter word
par_index       out  2      word number, 0 to 3
par_data        out  64     parameter word
==============  ===  =====  ======================================================================

``fit_valid`` is high in at most four cycles of any eight. ``fit_start`` comes
with ``fit_valid``, after ``fit_free`` has been high, at least 256 cycles after
the previous ``fit_start``. ``rst_n`` is held low for at least 16 cycles.

Parameter words. The fitter sends four words per tile, in tile order. Word 0
holds the near layer's x parameters, word 1 its y parameters, and words 2 and
3 those of the far layer. Each word holds p0 in bits 17:0, p1 in bits 33:18,
p2 in bits 49:34 (signed) and the threshold t in bits 55:50, which is the
same in all four words. Bits 63:56 are zero. A lane holds one parameter set,
so the fitter sends a tile's words only after that tile's region has been
admitted to the lane.

A lane drives ``out_data`` and ``out_last`` to zero when ``out_valid`` is low.
At most 2 beats leave a lane after it sees ``out_ready`` low. Its first bank
read comes 2 cycles after an ``out_grant`` pulse when the tile is complete. The top sends the words of each tile to the lane that took its region.
