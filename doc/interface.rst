Line store interface
====================

The line store keeps, for each of four tile-column decoders, the neighbor
data of the CTU row above and of the CTU to the left. Each tile column has
its own partition (``u_column0`` to ``u_column3``, west to east). This page
gives everything that can be seen at the ports and registers. Every rule that
a testbench checks is stated here once.

All ports of the main domain are synchronous to the rising edge of ``clk``.
All transfers use valid/ready: a transfer happens in a cycle where both are
high. Valid, once raised, stays high with its payload stable until the
transfer. The store may lower ready at any time.

Data record
-----------

The store moves one *group* at a time. An above-row group is 4 luma columns
of the CTU row's bottom edge. A left-column group is 4 luma rows of a CTU's
right edge. Samples are 10 bits, 4:2:0. Each group has one record of four
fields.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - content
     - written by
   * - ``pend``
     - 240
     - samples not yet filtered across the edge
     - reconstruction
   * - ``meta``
     - 106
     - coding information of the edge's 4x4 block
     - reconstruction
   * - ``sao``
     - 80
     - one deblocked row (column) per component
     - filter
   * - ``fctx``
     - 40
     - filter context, opaque to the store
     - filter

Rows are numbered from the one farthest from the edge, so row 3 of luma and
row 1 of each chroma component lie next to the edge. For a left-column group
read "row" as "column". Sample 0 of each row is in the least significant bits.

.. list-table:: ``pend``
   :header-rows: 1

   * - bits
     - content
   * - 39:0
     - luma row 0, samples 0 to 3
   * - 79:40
     - luma row 1
   * - 119:80
     - luma row 2
   * - 159:120
     - luma row 3
   * - 179:160
     - Cb row 0, samples 0 and 1
   * - 199:180
     - Cb row 1
   * - 219:200
     - Cr row 0
   * - 239:220
     - Cr row 1

``sao`` holds luma (39:0), Cb (59:40) and Cr (79:60).

The deblocking filter needs 98 bits of coding information for a block edge.
The first 70 bits of ``meta`` are returned to the filter. The filter keeps
the remaining 28 bits in ``fctx`` when it processes the block itself, one
CTU row earlier, and the store returns ``fctx`` with the group.

.. list-table:: ``meta``
   :header-rows: 1

   * - bits
     - field
     - deblocking reads it from
   * - 0
     - intra
     - ``meta``
   * - 1
     - list 0 used
     - ``meta``
   * - 2
     - list 1 used
     - ``meta``
   * - 3
     - luma coefficients present
     - ``meta``
   * - 4
     - Cb coefficients present
     - ``meta``
   * - 5
     - Cr coefficients present
     - ``meta``
   * - 6
     - combined inter-intra
     - ``meta``
   * - 7
     - transform and quantizer bypass (or palette)
     - ``meta``
   * - 14:8
     - luma QP, offset by 12
     - ``meta``
   * - 18:15
     - reference index, list 0
     - ``meta``
   * - 22:19
     - reference index, list 1
     - ``meta``
   * - 40:23
     - motion vector, list 0, x
     - ``meta``
   * - 58:41
     - motion vector, list 0, y
     - ``meta``
   * - 69:59
     - motion vector, list 1, x, bits 10:0
     - ``meta``
   * - 76:70
     - motion vector, list 1, x, bits 17:11
     - ``fctx`` bits 6:0
   * - 94:77
     - motion vector, list 1, y
     - ``fctx`` bits 24:7
   * - 101:95
     - intra prediction mode
     - not used
   * - 105:102
     - coding depth
     - not used

``fctx`` bits 27:25 carry the log2 height (left column: width) of the
transform block next to the edge, which deblocking uses for the filter
length. Bits 39:28 are free for the filter's own use.

Port payloads
-------------

.. list-table::
   :header-rows: 1

   * - payload
     - bits
     - layout
   * - reconstruction write data
     - 346
     - ``pend`` (239:0), ``meta`` (345:240)
   * - filter write data
     - 120
     - ``sao`` (79:0), ``fctx`` (119:80)
   * - prediction response data
     - 186
     - luma row 3 (39:0), Cb row 1 (59:40), Cr row 1 (79:60), ``meta`` (185:80)
   * - filter response data
     - 430
     - ``pend`` (239:0), ``sao`` (319:240), ``fctx`` (359:320), ``meta[69:0]`` (429:360)

Top-level ports
---------------

``<n>`` is the column, 0 to 3. Every port is at the top level ``line_store``.
The partition ``tile_column`` has the same ports without the ``pipe<n>_`` or
``filter<n>_`` prefix (``recon_*``, ``pred_req_*``, ``pred_rsp_*``,
``filter_req_*``, ``filter_rsp_*``) and the internal ports listed further down.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - main clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - main-domain reset, low active, asynchronous assertion allowed
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``. Its period must be at least
       five ``clk`` periods.
   * - ``presetn``
     - in
     - 1
     - APB reset, low active, asynchronous assertion allowed
   * - ``pipe<n>_recon_valid``, ``_ready``
     - in, out
     - 1
     - reconstruction write handshake
   * - ``pipe<n>_recon_left``
     - in
     - 1
     - 1 for a left-column group, 0 for an above-row group
   * - ``pipe<n>_recon_ctu_odd``
     - in
     - 1
     - parity of the writer's current CTU
   * - ``pipe<n>_recon_tile_edge``
     - in
     - 1
     - also send the group to the edge store on the east. Ignored on above-row
       requests.
   * - ``pipe<n>_recon_last``
     - in
     - 1
     - with ``tile_edge``: last group of this CTU's right column
   * - ``pipe<n>_recon_group``
     - in
     - 9
     - group; bits 4:0 only for the left column
   * - ``pipe<n>_recon_data``
     - in
     - 346
     - ``pend`` and ``meta``
   * - ``pipe<n>_pred_req_valid``, ``_ready``
     - in, out
     - 1
     - prediction request handshake
   * - ``pipe<n>_pred_req_read``
     - in
     - 1
     - return the group
   * - ``pipe<n>_pred_req_release``
     - in
     - 1
     - release the group (after the read, if both are set)
   * - ``pipe<n>_pred_req_release_ctu``
     - in
     - 1
     - with ``release`` and without ``read``: release ``count`` + 1 groups from ``group``
   * - ``pipe<n>_pred_req_count``
     - in
     - 5
     - number of groups minus one, for ``release_ctu``
   * - ``pipe<n>_pred_req_left``
     - in
     - 1
     - left column
   * - ``pipe<n>_pred_req_ctu_odd``
     - in
     - 1
     - parity of the reader's current CTU
   * - ``pipe<n>_pred_req_group``
     - in
     - 9
     - group
   * - ``pipe<n>_pred_rsp_valid``, ``_ready``
     - out, in
     - 1
     - prediction response handshake
   * - ``pipe<n>_pred_rsp_data``
     - out
     - 186
     - response data
   * - ``filter<n>_req_valid``, ``_ready``
     - in, out
     - 1
     - filter request handshake
   * - ``filter<n>_req_read``, ``_write``, ``_release``, ``_release_ctu``
     - in
     - 1 each
     - operations; ``write`` may come alone or with ``read``
   * - ``filter<n>_req_count``
     - in
     - 5
     - number of groups minus one, for ``release_ctu``
   * - ``filter<n>_req_left``, ``_ctu_odd``
     - in
     - 1 each
     - as on the prediction port
   * - ``filter<n>_req_tile_edge``
     - in
     - 1
     - a left-column write is also sent east, and a left-column release without
       read or write is an edge fetch. Ignored on above-row requests.
   * - ``filter<n>_req_last``
     - in
     - 1
     - with ``tile_edge``: last group of the CTU's column
   * - ``filter<n>_req_group``
     - in
     - 9
     - group
   * - ``filter<n>_req_data``
     - in
     - 120
     - ``sao`` and ``fctx``, with ``write``
   * - ``filter<n>_rsp_valid``, ``_ready``
     - out, in
     - 1
     - filter response handshake
   * - ``filter<n>_rsp_data``
     - out
     - 430
     - response data
   * - ``apb_paddr``
     - in
     - 12
     - APB3 address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - APB3 data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - APB3 response
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 144
     - chains 32n to 32n+31 lie in column n, 128 to 142 in the top's ``clk`` logic, 143 in its ``pclk`` logic

Requests
--------

A request names one group by ``left``, ``ctu_odd`` and ``group``.

* Above row (``left`` = 0): group 0 to 511, the group's column is
  4 x ``group`` luma samples from the tile's west edge.
* Left column (``left`` = 1): group 0 to 31 in ``group[4:0]``, the group's
  first row is 4 x ``group`` from the CTU's top. The left column has two
  halves. A write goes to half ``ctu_odd``. A read or a release goes to
  half ``!ctu_odd``, which holds the right column of the CTU before.

``ctu_odd`` toggles at every CTU of the tile column in decoding order, across
the ends of CTU rows, tiles and pictures, and is 0 for the first CTU after a
reset. Reconstruction, prediction and filter give the parity of the CTU they
are working on.

A prediction request must have ``read`` or ``release`` set. A filter request
must have at least one of ``read``, ``write`` and ``release``.
``release_ctu`` counts only with ``release`` set and ``read`` clear, and
covers groups ``group`` to ``group`` + ``count`` within one aligned block of
32 groups. A ``release_ctu`` counts as one request.

Ownership of a group
--------------------

Each group has two pending bits, one for each reader: ``pred_pending`` and
``filter_pending``. A set bit means that the reader is owed the group's
current data. The bits work as tokens.

1. A reconstruction write of a group *waits* while either bit of the group
   is set. A waiting write is invisible to every read.
2. When a write stops waiting it sets both bits in the same cycle and is
   visible from then on. Writes to one group stop waiting in the order they
   were accepted.
3. A read, or a release, by a reader *waits* while that reader's bit is
   clear. A release clears the bit. A read with release returns the data and
   then clears the bit.
4. A ``release_ctu`` waits until every bit it covers is set, and then clears
   all of them at once.
5. After a reset every above-row bit is set. In the left column every bit of
   half 1 is set and every bit of half 0 is clear.

So each reader must release every group exactly once per write of it. In
particular both readers release every above-row group of the first CTU row of
every picture (and of every tile and slice whose first row reads nothing),
and both release the left column of the first CTU of every tile row. A
reader that still needs a group, such as the above-left group that the next
CTU reads, holds its release until it no longer does. The pipe may have at
most one reconstruction write waiting for a prediction release that it issues
after that write, one less than the two entries of the write queue (Line
store specification, Write queue and pending bits). With more, the pipe's
ports can deadlock.

The above row is written and released per CTU width. A CTU row writes its
bottom row in every group of the tile's width, the last row of a picture
included, and the first row of the next picture releases every group of its
own width. With 64x64 CTUs a CTU covers 16 above-row groups (``count`` 15).

The left column always spans 32 groups. Every CTU writes all 32 groups of its
right column, whatever its height, with data of no meaning below the picture's
last line or below a 64-line CTU, and every reader releases all 32 groups of
each CTU's left column (``count`` 31). This keeps the two halves and the edge
store in step when the CTU size or the picture height changes.

A waiting read or release holds its port: requests on one port take effect in
the order they were accepted. A prediction read waits only on
``pred_pending`` and a filter read only on ``filter_pending``.

Filter writes (``sao``, ``fctx``) set no bit and wait for no pending bit.
They wait only in the two tile-edge cases given under Tile edges. The filter
orders its own reads and writes of a group.

Filter writes are not subject to the pending bits because the pipe never
reads ``sao`` or ``fctx``.

Data returned
-------------

A read returns, field by field:

* ``pend`` and ``meta``: the most recent reconstruction write of the group
  that has become visible. Under the rules above this is the write that set
  the reader's bit.
* ``sao`` and ``fctx`` (filter only): the most recent filter write of the
  group accepted before the read. A request with both ``read`` and ``write``
  returns the data from before its own write.

An edge fetch counts as a write of all four fields, ordered after every
earlier write of the group on either port. A field never written since reset
returns an unspecified value.

Fetched groups
~~~~~~~~~~~~~~

The edge store carries only what deblocking reads across the edge: ``pend``,
``meta[69:0]``, ``sao`` and ``fctx``. An edge fetch writes ``meta[105:70]``
of the group as zero. The pipe has no reason to read a fetched group, because
prediction does not cross a vertical tile edge, but the interface does not
forbid the read, so its value is defined here.

A prediction read of a left-column group that an edge fetch has written
returns the fetched ``pend`` and ``meta[69:0]`` with ``meta[105:70]`` zero.
Such a read waits on ``pred_pending`` as usual, and the fetch neither sets
nor clears that bit, so the read returns the fetched record when the write it
is owed is the one that the fetch replaced. The fetch has written the group
once a filter read of the group that was accepted after the fetch has
returned its response. A prediction read accepted after that response returns
the fetched record, and one accepted earlier returns either the replaced
record or the fetched one.

Example: column 3 has written group 0 of left half 1, and neither reader has
released it. The filter fetches the group with ``tile_edge`` and then reads
it, and the read returns column 2's ``pend`` and ``meta[69:0]``. A
prediction read of the same group after that response returns the same
``pend`` fields and ``meta[69:0]``, and zero in ``meta[105:70]`` where
column 3's own write had other bits.

Order on one group
------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - read and reconstruction write of the same group accepted in one cycle
     - if the reader's bit is set, the write waits and the read returns the
       older data; if it is clear, the read waits for the write and returns it
   * - reconstruction write waiting, read of the same group
     - as in the row above, decided by the reader's bit
   * - visible write not yet in the macros, read
     - the read returns the write's data (forwarding)
   * - two reconstruction writes of one group
     - the second waits until both readers have released the first
   * - filter read and filter write in one request
     - read first, then write
   * - filter write, then filter read of the same group
     - the read returns the write's data
   * - release of a group whose bit is clear
     - waits for the next write of the group
   * - prediction and filter reads of one group in one cycle
     - both return the same ``pend`` and ``meta``; the order is free
   * - error recorded and ``cfg_clear_errors`` in one cycle
     - the error bit ends set
   * - two ports asking for one macro in one cycle
     - prediction read first, then filter read, then writes; a write that has waited 8 cycles for a macro goes first

Left column and the swap at each CTU
------------------------------------

A CTU with parity p writes its right column to half p and reads its left
neighbor from half !p. The next CTU swaps the halves. A write to half p
waits until both readers have released what the CTU before the last one
wrote there, by rule 1. A left-column read waits until the CTU to the left
has written the group, by rule 3. No extra state is kept.

Example with a filter one CTU behind the pipe: the pipe finishes CTU 5
(parity 1) and writes its right column to half 1. Those writes wait, because
the filter is still reading CTU 4's left column from half 1 (written by CTU 3).
The filter reads and releases it, the pipe's writes become visible, and the
pipe starts CTU 6, which reads half 1.

Filter read-ahead
-----------------

The filter must read, or release, a CTU's above-row groups and its left
column before the pipe writes that CTU's bottom row and the right column of
the CTU after it. A filter that falls further behind stalls the pipe's writes,
and so the pipe, but cannot deadlock the store. Filter writes have buffers of
their own, both in the partition and on the way to the edge store, and a
release waits behind a filter write only in the two cases given under Tile
edges.

Tile edges
----------

Where a picture filters across the vertical edge between column n and n+1,
both sides mark their left-column requests with ``tile_edge``:

* Column n, last CTU of each tile row: every reconstruction write and every
  filter write of its right column has ``tile_edge`` set and is also sent to
  the edge store on the east. The group that ends the column has ``last``
  set. The local write happens as usual.
* Column n+1, first CTU of each tile row: the filter releases the left
  column of that CTU with ``tile_edge`` set and ``read`` clear, an *edge
  fetch*, with ``last`` on the last group (with ``release_ctu``, on the
  range, which always covers the 32 groups). An edge fetch does not clear
  ``filter_pending``. It waits, like a release, for that bit to be set, and
  then, after every earlier write of the group has reached the macros,
  replaces the whole record of the group (all four fields) with the west
  tile's group from the edge store, as given under Fetched groups. It does
  not wait for the pipe, which releases that left column as usual but never
  reads it. The filter then reads the group as usual, at one group a cycle,
  and releases it without ``tile_edge``. A filter read or write that meets
  a group whose edge fetch has not finished waits.
* The prediction port has no ``tile_edge``: the pipe releases that CTU's
  left column as usual.

The edge store keeps four CTU rows in order. Reconstruction and filter writes
reach it on separate paths. A write for a fifth row waits, and with it only
the port of column n on the same side, which accepts at most six writes of
the fifth row before its ready falls (fewer when other requests are accepted
between them). The other side's writes go on, so that they can complete the
oldest row. This is the second case in which a filter write waits. It waits
for the east column's fetch of the oldest row, and so for the pipe's
tile-edge writes of that row. The filter must issue the releases that those
writes need before its write of the fifth row. An edge fetch waits until the
row it reads is complete, that is, until its ``last`` groups from both the
reconstruction and the filter side have arrived. The fetch with ``last`` set
frees the row.

On the filter port ``tile_edge`` makes an edge fetch only on a left-column
request with ``release`` set and ``read`` and ``write`` clear. With ``write``
set it sends the write east, and a ``release`` in the same request is a plain
release.

``tile_edge`` is ignored in column 0 for edge fetches and in column 3 for
writes, because those edges are picture edges.

When tile-edge writes and edge fetches both wait at the edge store, it
serves them in turn, and the two sides' writes take turns among themselves.
A fetch waits for at most one write, and a write for at most two fetches and
one write of the other side. A fetch takes two cycles of the store and a
write one, so while fetches stream the west column's tile-edge writes still
pass at one group every three cycles, one every six for each side when both
sides write.

The edge store lets the west column run up to four CTU rows ahead of the east
one. The east column cannot run ahead across a tile edge: its first CTU of a
row waits until the west column has finished that row.

Read latency and rate
---------------------

Without contention a prediction or filter read accepted in cycle t has its
response valid in cycle t + 4. Every port can take a request every cycle,
and each response port can return one a cycle while its ready is high. A
response waits while its ready is low. Each port lets at most four reads
proceed whose responses have not been taken, those still in the read pipeline
included. A fifth read waits at the head of its request port, and the
requests behind it wait with it, until a response is taken. The port accepts
the fifth read and one request behind it before its ready falls, six reads in
all while the response ready is low. A request without ``read`` (a release,
a filter write or an edge fetch) never waits for response room, so it still
takes effect while four responses are held. One CTU's 32 groups cross an
uncontended port in 32 cycles. Two cases run at one group every two cycles:
a filter request that both reads and writes the left column, because both
touch the one macro that holds the left column's filter part, and edge
fetches, because the edge store gives 384 bits a cycle against the 430 that
a fetch carries. A stream of left-column filter reads and a separate stream
of its writes each run at one group a cycle, and fetches run ahead of the
reads.

Errors
------

The store reports two kinds of protocol fault in sticky bits and still
executes the request.

* Range error: a left-column request with ``group[8:5]`` not zero (only
  ``group[4:0]`` is used), or a ``release_ctu`` that runs past its block of 32
  (it stops at the block's end).
* Empty request: no operation bit set (it is accepted and does nothing).

An error bit is set when its request takes effect, so a request that waits
sets it only when it proceeds.

Registers
---------

The registers are an APB3 slave on ``pclk``. Accesses have no wait state
(``apb_pready`` high) except while the ``pclk`` domain is in reset, when
``apb_pready`` is low. An address that no register decodes reads 0 and sets
``apb_pslverr``. Writes to read-only registers are ignored without an error.
Bits that no field defines are ignored on writes and read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ``ID``
     - RO
     - 31:0 identification 0x4C530100
     - 0x4C530100
   * - 0x004
     - ``CONTROL``
     - RW
     - 3:0 column enable, 8 clear errors on apply
     - 0x00F
   * - 0x008
     - ``COMMAND``
     - WO
     - 0 apply, 1 snapshot, reads 0 without an error
     - 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 0 apply busy, 1 snapshot busy, 7:4 column enable of the last apply completed since the APB reset (0 before the first)
     - 0
   * - 0x010
     - ``ERRORS``
     - RO
     - per column n: bit 2n range error, 2n+1 empty request
     - 0
   * - 0x100 + 0x10n
     - ``RECON_COUNT<n>``
     - RO
     - 31:0 reconstruction writes accepted by column n
     - 0
   * - 0x104 + 0x10n
     - ``PRED_COUNT<n>``
     - RO
     - 31:0 prediction requests accepted
     - 0
   * - 0x108 + 0x10n
     - ``FILTER_COUNT<n>``
     - RO
     - 31:0 filter requests accepted
     - 0

An *apply* takes ``CONTROL`` as it stands when ``COMMAND`` is written and
copies it into the main domain, which keeps it until the next apply. With
bit 8 set the apply also clears every error bit. A *snapshot* copies every
column's counters and error bits into the registers above; they hold until
the next snapshot. The copy is taken in one ``clk`` cycle, at most one
``pclk`` cycle and four ``clk`` cycles after the ``pclk`` edge that completes
the write of ``COMMAND`` (later only when a reset of the main domain comes in
between), so the registers show the counts of that cycle even while traffic
goes on. ``STATUS`` shows each command busy from the write of ``COMMAND``
until the main domain has acted and the acknowledgment has returned. A
command stays busy for at most eight ``pclk`` cycles, longer only when a
reset of the main domain comes in between. A command written while the same
one is busy is ignored.

A column whose enable is 0 holds ``recon_ready``, ``pred_req_ready`` and
``filter_req_ready`` low. Requests already accepted go on under the usual
rules and their responses are still returned, but a read that waits for a
write the column no longer accepts waits until the column is enabled again.

Counters count from reset, wrap at 2\ :sup:`32`, and are not cleared by an
apply.

Resets
------

``rst_n`` resets the main domain: every queue, buffer, pending bit, counter,
error bit and edge-store row, and the applied ``CONTROL`` (to its reset
value). It takes effect at most 4 cycles after ``rst_n`` falls, because it is
synchronized and registered on its way across the strip; a transfer in those
cycles may be lost. From then on every ready and every response valid of the
main domain is low, and every ready rises at most six cycles after ``rst_n``
rises. A request presented in the first cycle after ``rst_n`` rises is
accepted once ready rises and is executed as in any other cycle. Macro
contents are not cleared.

``rst_n`` must stay low for at least five ``clk`` cycles. A shorter pulse can
reach the partitions only after ``rst_n`` has risen, and a transfer accepted
in the first cycle after the rise is then lost.

``presetn`` resets the ``pclk`` domain only: the registers return to their
reset values, a busy command is dropped, and the main domain keeps its
applied configuration and its traffic. The snapshot registers read 0 until
the next snapshot.

A reset of the main domain alone leaves the registers as they are, while
the main domain returns to the reset value of ``CONTROL``. Software applies
``CONTROL`` again after such a reset. A command that is busy when it happens
completes after the reset ends, and an apply whose acknowledgment had not
yet returned is carried out again. After an APB reset during a busy apply it
is not known whether the main domain took it, so software applies again.

Addresses are decoded in full: an unaligned address, or any address that no
register decodes, sets ``apb_pslverr`` on a read or a write.

Internal ports of ``tile_column``
---------------------------------

These connect each partition to the top. Column n's east edge ports go to
the edge store between n and n+1, and its west edge ports to the store
between n-1 and n.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``edge_wr_recon_valid``, ``_ready``
     - out, in
     - 1
     - reconstruction write to the east edge store
   * - ``edge_wr_recon_last``
     - out
     - 1
     - last group of the CTU's column
   * - ``edge_wr_recon_group``
     - out
     - 5
     - left-column group
   * - ``edge_wr_recon_data``
     - out
     - 310
     - reconstruction data less ``meta[105:70]``, with ``pend`` (239:0) and
       ``meta[69:0]`` (309:240)
   * - ``edge_wr_filter_valid``, ``_ready``
     - out, in
     - 1
     - filter write to the east edge store
   * - ``edge_wr_filter_last``
     - out
     - 1
     - last group of the CTU's column
   * - ``edge_wr_filter_group``
     - out
     - 5
     - left-column group
   * - ``edge_wr_filter_data``
     - out
     - 120
     - filter data, with ``sao`` (79:0) and ``fctx`` (119:80)
   * - ``edge_rd_valid``, ``_ready``
     - out, in
     - 1
     - edge fetch to the west edge store
   * - ``edge_rd_last``
     - out
     - 1
     - frees the row after this group
   * - ``edge_rd_group``
     - out
     - 5
     - left-column group
   * - ``edge_rsp_valid``
     - in
     - 1
     - fetched group, one cycle, no backpressure
   * - ``edge_rsp_data``
     - in
     - 430
     - ``pend`` (239:0), ``meta[69:0]`` (309:240), ``sao`` (389:310), ``fctx`` (429:390)
   * - ``edge_east_present``, ``edge_west_present``
     - in
     - 1 each
     - tied at the top; 0 where the edge is a picture edge
   * - ``cfg_enable``
     - in
     - 1
     - applied enable. Requests can still be accepted in the two cycles after
       it falls.
   * - ``cfg_clear_errors``
     - in
     - 1
     - one-cycle pulse that clears the error bits
   * - ``status_recon_count``, ``status_pred_count``, ``status_filter_count``
     - out
     - 32 each
     - transfer counters
   * - ``status_error``
     - out
     - 2
     - range error (0), empty request (1)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - scan chains

The partition issues an edge fetch only when it has room for the response,
which arrives at least two cycles after the fetch is accepted.
``rst_n`` at the partition is already synchronized to ``clk``.
