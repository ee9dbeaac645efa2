link-rule-03: three lanes over every alignment of the planes' lines
====================================================================

runs/link-rule-02 measured three and four lanes on lines of 2,048 changes
in one alignment of the planes' lines, where planes C and Y start their
bands on the 2,048-change line and M and K on the 2,047-change line. This
run measures every alignment, since the slowest plane depends on it.

Measurement
-----------

``tests/throughput/lane_rate.py`` takes ``--alignments``, each a first line
for C, M, Y and K, A (2,048 changes) as 0 and B (2,047 changes) as 1, and
``all`` for the sixteen. Planes at 3 bits per change alternate A and B from
their first line, so with bands of an even number of lines a plane starts
every band on the same line. Plane C at 1 bit per change repeats A, so that
workload has eight alignments. Everything else is as in runs/link-rule-02:
a band's first line in horizontal mode, 64-word bursts at full link rate,
the output never stalled, and the slowest plane counted from its fourth
line header to its last, as the specification counts it. The RTL and the
model are those of commit 2dc801e::

  taskset -c 11-14 python3 tests/throughput/lane_rate.py --lanes 3 --build B --alignments all --jobs 4
  taskset -c 11-14 python3 tests/throughput/lane_rate.py --lanes 3 --build B --reuse --bands 3 --band-lines 24 --alignments all --jobs 4
  taskset -c 11-14 python3 tests/throughput/lane_rate.py --lanes 3 --build B --reuse --bands 6 --band-lines 16 --alignments all --jobs 4

and the same three with ``--lanes 4``. Every one of the 144 runs passed the
bench's own checks (exit 0), and alignment 0101 gives runs/link-rule-02's
figures again.

Slowest plane in lines/s. "On 2,048" names the planes that start their
bands on the 2,048-change line; "dense" has all planes at 3 bits per
change, and "C at 1" plane C at 1 bit per change::

                        three lanes                                     four lanes
  alignment  on 2,048   12x8    12x8    6x16    6x16    3x24    3x24    12x8    12x8    6x16    6x16    3x24    3x24
                        dense   C at 1  dense   C at 1  dense   C at 1  dense   C at 1  dense   C at 1  dense   C at 1
  0000       CMYK       42,134  42,294  42,420  42,449  42,431  42,355  54,868  54,866  56,253  56,252  56,802  56,798
  0001       CMY        42,498  42,326  42,555  42,497  42,431  42,500  54,868  54,864  56,253  56,252  56,802  56,798
  0010       CMK        42,451  42,293  37,742  42,449  42,412  42,355  54,868  54,866  56,253  56,252  56,802  56,798
  0011       CM         42,496  42,325  42,522  42,496  42,431  42,500  54,868  54,864  56,253  56,252  56,802  56,798
  0100       CYK        42,371  42,275  42,428  42,422  42,373  42,329  54,868  54,865  56,253  56,249  56,802  56,798
  0101       CY         42,472  42,242  42,530  42,430  42,339  42,345  54,868  54,865  56,253  56,248  56,802  56,798
  0110       CK         39,999  42,327  37,722  42,481  42,387  42,364  54,868  54,865  56,253  56,249  56,802  56,798
  0111       C          42,496  42,278  42,554  42,495  42,431  42,500  54,868  54,865  56,253  56,248  56,802  56,798
  1000       MYK        42,484          42,542          42,388          54,862          56,249          56,801
  1001       MY         42,484          42,467          42,388          54,865          56,251          56,801
  1010       MK         42,484          42,541          42,388          54,862          56,249          56,801
  1011       M          42,484          42,540          42,388          54,865          56,251          56,801
  1100       YK         42,491          42,548          42,398          54,862          56,249          56,801
  1101       Y          42,542          42,600          42,467          54,865          56,251          56,801
  1110       K          39,999          37,741          42,387          54,862          56,249          56,801
  1111       none       42,131          42,418          42,430          54,865          56,251          56,801

Lowest over the alignments:

==================================================  =====================  ==========
workload, lines of 2,048 changes                    three lanes            four lanes
==================================================  =====================  ==========
all planes at 3 bits per change, 12 bands of 8      39,999 (0110, 1110)    54,862
plane C at 1 bit per change, 12 bands of 8          42,242 (0101)          54,864
all planes at 3 bits per change, 6 bands of 16      37,722 (0110)          56,248
plane C at 1 bit per change, 6 bands of 16          42,422 (0100)          56,248
all planes at 3 bits per change, 3 bands of 24      42,339 (0101)          56,801
plane C at 1 bit per change, 3 bands of 24          42,329 (0100)          56,798
==================================================  =====================  ==========

Three lanes
-----------

The lowest figure, 37,722 lines/s, comes with all planes at 3 bits per
change in 6 bands of 16 lines, with C and K on the 2,048-change line and M
and Y on the 2,047-change line. The band opens in that run, in order, by
plane::

  C M Y  K C M  Y K C  M K C  Y M K  C Y K  M C K  Y M  Y

Y falls two bands behind. A plane's bands decode one after another, so
Y's last band opens after its fifth has ended and decodes alone: the last
line headers of C, K, M and Y come at 1,979.5, 1,981.8, 2,255.8 and
2,535.6 us. Y opened its first band at the start of the stream, so its
count, from its fourth header at 96.7 us, takes in that last band. The
alignments 0010 and 1110 open the bands in the same order in bands of 16
(37,742 and 37,741 lines/s), and 0110 and 1110 leave Y's last header
137 us after M's in bands of 8 (39,999).

In the other alignments either the last two planes end within 4 us of each
other, or the plane that ends one band after the rest is K. K opens its first
band only once a lane is free, a band after the others (its fourth header
comes at 231.8 to 516.1 us), so its count is not stretched. The slowest
plane then runs at 42,131 to 42,600 lines/s.

With all four planes on the same lines and every band starting on the
2,048-change line (0000), 12 bands of 8 lines give 42,134 lines/s, against
the 42,115 that the issue reported for that input.

Four lanes
----------

Four lanes give one lane per plane, so the alignment moves the slowest
plane by at most 6 lines/s: 54,862 to 54,868 in 12 bands of 8 lines,
56,248 to 56,253 in bands of 16, 56,798 to 56,802 in bands of 24.
