# Upsets of twiddle

Written by `python3 tools/upset_campaign.py report` from the campaign runs on tree `9472c55`.

Time is in us after the interval start (for interval -1 after time 0, and for the interval
halves after the capture write of the word). Reads are those seen by the bench while the word
held the flipped value. An interval given as "5, in 1" was drawn as 5, whose capture does
not write the word, and the upset went in after the word's write in interval 1.

| Id | Case | Interval | Time (us) | Target | Word | Bit | Single: reads | Single: lines identical | Second bit | Double: reads | Double: lines that read it | Double: flagged | Double: counted |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 141 | short | 3 | 119.067 | 11 | 0xf1 | 13 | 10 | yes | 20 | 290 | 2, 3 | yes | yes |
| 142 | weights | 2 | 143.926 | 11 | 0xcf | 13 | 24 | yes | 20 | 282 | 1, 2 | yes | yes |
| 143 | short | 5 | 119.410 | 11 | 0x96 | 38 | 134 | yes | 33 | 603 | 4, 5 | yes | yes |
| 144 | weights | 4 | 304.212 | 11 | 0x9b | 4 | 11 | yes | 16 | 308 | 3, 4 | yes | yes |
| 145 | short | 5 | 415.982 | 11 | 0x97 | 42 | 3 | yes | 35 | 181 | 5 | yes | yes |
| 146 | weights | 4 | 109.765 | 13 | 0x9a | 37 | 0 | yes | 33 | 112 | 4 | yes | yes |
| 147 | short | 3 | 271.159 | 11 | 0xf5 | 31 | 1 | yes | 30 | 235 | 2, 3 | yes | yes |
| 148 | weights | 0 | 93.015 | 11 | 0xd | 13 | 0 | yes | 23 | 141 | 0 | yes | yes |
| 149 | short | 1 | 90.801 | 11 | 0x23 | 29 | 9 | yes | 14 | 298 | 0, 1 | yes | yes |
| 150 | weights | 3 | 291.921 | 13 | 0xee | 30 | 0 | yes | 2 | 0 | none | n/a | yes |
| 151 | short | 3 | 302.007 | 13 | 0x2bf | 32 | 0 | yes | 39 | 0 | none | n/a | yes |
| 152 | weights | 0 | 225.057 | 11 | 0x47 | 1 | 0 | yes | 17 | 142 | 0 | yes | yes |
| 153 | short | 4 | 260.608 | 13 | 0x2b6 | 25 | 0 | yes | 3 | 71 | 4 | yes | yes |
| 154 | weights | 2 | 312.661 | 13 | 0x1e0 | 1 | 18 | yes | 12 | 41 | 1 | yes | yes |
| 155 | short | 1 | 41.364 | 11 | 0x4f | 37 | 60 | yes | 16 | 318 | 0, 1 | yes | yes |
| 156 | weights | 4 | 377.252 | 13 | 0x22d | 21 | 0 | yes | 17 | 56 | 4 | yes | yes |
| 157 | short | 3 | 90.874 | 13 | 0x2c1 | 37 | 0 | yes | 38 | 0 | none | n/a | yes |
| 158 | weights | 4 | 227.566 | 11 | 0x55 | 41 | 7 | yes | 33 | 334 | 3, 4 | yes | yes |
| 159 | short | 3 | 69.156 | 11 | 0x31 | 25 | 2 | yes | 14 | 308 | 2, 3 | yes | yes |
| 160 | weights | 3 | 43.950 | 11 | 0xa3 | 10 | 5 | yes | 13 | 317 | 2, 3 | yes | yes |
