# Upsets of twiddle

Time is in us after the interval start (for interval -1 after time 0, and for the interval
halves after the capture write of the word). Reads are those seen by the bench while the word
held the flipped value.

| Id | Case | Interval | Time (us) | Target | Word | Bit | Single: reads | Single: lines identical | Second bit | Double: reads | Double: lines that read it | Double: flagged | Double: counted |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 141 | short | 3 | 119.067 | 11 | 0xf1 | 13 | 904 | yes | 20 | - | none | n/a | - |
| 142 | weights | 2 | 143.926 | 11 | 0xcf | 13 | 732 | yes | 20 | - | none | n/a | - |
| 143 | short | 5 | 119.410 | 11 | 0x96 | 38 | 1108 | yes | 33 | 603 | 4, 5 | yes | yes |
| 144 | weights | 4 | 304.212 | 11 | 0x9b | 4 | 308 | yes | 16 | - | none | n/a | - |
| 145 | short | 5 | 415.982 | 11 | 0x97 | 42 | 427 | yes | 35 | 181 | 4, 5 | yes | yes |
| 146 | weights | 4 | 109.765 | 13 | 0x9a | 37 | 112 | yes | 33 | - | none | n/a | - |
| 147 | short | 3 | 271.159 | 11 | 0xf5 | 31 | 849 | yes | 30 | - | none | n/a | - |
| 148 | weights | 0 | 93.015 | 11 | 0xd | 13 | 960 | yes | 23 | - | none | n/a | - |
| 149 | short | 1 | 90.801 | 11 | 0x23 | 29 | 1282 | yes | 14 | - | none | n/a | - |
| 150 | weights | 3 | 291.921 | 13 | 0xee | 30 | 112 | yes | 2 | - | none | n/a | - |
| 151 | short | 3 | 302.007 | 13 | 0x2bf | 32 | 44 | yes | 39 | - | none | n/a | - |
| 152 | weights | 0 | 225.057 | 11 | 0x47 | 1 | 960 | yes | 17 | - | none | n/a | - |
| 153 | short | 4 | 260.608 | 13 | 0x2b6 | 25 | 193 | yes | 3 | - | none | n/a | - |
| 154 | weights | 2 | 312.661 | 13 | 0x1e0 | 1 | 153 | yes | 12 | - | none | n/a | - |
| 155 | short | 1 | 41.364 | 11 | 0x4f | 37 | 1300 | yes | 16 | - | none | n/a | - |
| 156 | weights | 4 | 377.252 | 13 | 0x22d | 21 | 56 | yes | 17 | - | none | n/a | - |
| 157 | short | 3 | 90.874 | 13 | 0x2c1 | 37 | 46 | yes | 38 | - | none | n/a | - |
| 158 | weights | 4 | 227.566 | 11 | 0x55 | 41 | 334 | yes | 33 | - | none | n/a | - |
| 159 | short | 3 | 69.156 | 11 | 0x31 | 25 | 922 | yes | 14 | - | none | n/a | - |
| 160 | weights | 3 | 43.950 | 11 | 0xa3 | 10 | 583 | yes | 13 | - | none | n/a | - |
