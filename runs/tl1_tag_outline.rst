Tag partition outline
=====================

The plan's first estimate of the tag partition, 68 x 305 um, gives a core
of about 20,400 um2, of which the 16 tag RAMs and five FIFO register files
take 7,183 um2. The partition synthesizes to 65,880 cells, and its placed
cells (scan flip-flops, port buffers and repair included) take 10,812 um2,
which would fill more than 80% of that free area against the 64% of the
specification.

The width follows from the macro arrangement: two columns of tag RAMs
(16.72 um each) flush with the west and east edges, and a central logic
column wide enough for the five FIFO register files in a row with 4 um pin
gaps (57.8 um). That makes the core 91.3 um wide. The height then sets the
utilization:

=====================  ===========  ========  ===============================
Die (um)               Utilization  WNS (ps)  Note
=====================  ===========  ========  ===============================
92.3 x 275.4           62.1%        53.1      first estimate, earlier RTL
92.3 x 268.1           62.8%        48.6      65,880 cells
92.3 x 264.6           64.1%        45.7      present outline
=====================  ===========  ========  ===============================

The rows are 75% full, since no pin channel is lost between the macros.
The partition stays below the bank array's 275 um, so it fits the top's
west column between the bands. Global routing has not been tried on it.
