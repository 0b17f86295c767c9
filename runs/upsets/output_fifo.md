# Upsets of output fifo

Written by `python3 tools/upset_campaign.py report` from the campaign runs on tree `9472c55`.

Time is in us after the interval start (for interval -1 after time 0, and for the interval
halves after the capture write of the word). Reads are those seen by the bench while the word
held the flipped value. An interval given as "5, in 1" was drawn as 5, whose capture does
not write the word, and the upset went in after the word's write in interval 1.

| Id | Case | Interval | Time (us) | Target | Word | Bit | Single: reads | Single: lines identical | Second bit | Double: reads | Double: lines that read it | Double: flagged | Double: counted |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 181 | short | 5 | 951.257 | 0 | 0x8 | 35 | 1 | yes | 21 | 1 | 5 | yes | yes |
| 182 | weights | 4 | 1114.319 | 0 | 0x12 | 39 | 0 | yes | 22 | 0 | none | n/a | yes |
| 183 | short | 2 | 952.843 | 0 | 0x8 | 11 | 0 | yes | 27 | 0 | none | n/a | yes |
| 184 | weights | 2 | 957.997 | 0 | 0xd | 7 | 1 | yes | 4 | 1 | 2 | yes | yes |
| 185 | short | 2 | 950.947 | 0 | 0x1c | 42 | 1 | yes | 13 | 1 | 2 | yes | yes |
| 186 | weights | 0 | 1138.288 | 0 | 0x2 | 13 | 1 | yes | 8 | 1 | 0 | yes | yes |
| 187 | short | 0 | 955.927 | 0 | 0xf | 21 | 1 | yes | 1 | 1 | 0 | yes | yes |
| 188 | weights | 4 | 1235.660 | 0 | 0x1f | 23 | 1 | yes | 9 | 1 | 4 | yes | yes |
| 189 | short | 1 | 957.421 | 0 | 0x10 | 0 | 0 | yes | 29 | 0 | none | n/a | yes |
| 190 | weights | 4 | 1029.236 | 0 | 0x1d | 19 | 1 | yes | 33 | 1 | 4 | yes | yes |
| 191 | short | 4 | 956.092 | 0 | 0xe | 23 | 1 | yes | 40 | 1 | 4 | yes | yes |
| 192 | weights | 0 | 957.508 | 0 | 0xc | 14 | 1 | yes | 36 | 1 | 0 | yes | yes |
| 193 | short | 4 | 951.316 | 0 | 0x7 | 28 | 1 | yes | 10 | 1 | 4 | yes | yes |
| 194 | weights | 2 | 1044.989 | 0 | 0x1d | 10 | 1 | yes | 2 | 1 | 2 | yes | yes |
| 195 | short | 0 | 959.015 | 0 | 0x1c | 38 | 1 | yes | 24 | 1 | 0 | yes | yes |
| 196 | weights | 2 | 999.749 | 0 | 0x7 | 13 | 1 | yes | 34 | 1 | 2 | yes | yes |
| 197 | short | 0 | 957.848 | 0 | 0xa | 43 | 1 | yes | 20 | 1 | 0 | yes | yes |
| 198 | weights | 2 | 1013.623 | 0 | 0x13 | 0 | 1 | yes | 38 | 1 | 2 | yes | yes |
| 199 | short | 1 | 958.824 | 0 | 0x17 | 32 | 1 | yes | 26 | 1 | 1 | yes | yes |
| 200 | weights | 2 | 955.797 | 0 | 0x17 | 7 | 1 | yes | 39 | 1 | 2 | yes | yes |
