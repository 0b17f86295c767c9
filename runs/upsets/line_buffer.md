# Upsets of line buffer

Written by `python3 tools/upset_campaign.py report` from the campaign runs on tree `9472c55`.

Time is in us after the interval start (for interval -1 after time 0, and for the interval
halves after the capture write of the word). Reads are those seen by the bench while the word
held the flipped value. An interval given as "5, in 1" was drawn as 5, whose capture does
not write the word, and the upset went in after the word's write in interval 1.

| Id | Case | Interval | Time (us) | Target | Word | Bit | Single: reads | Single: lines identical | Second bit | Double: reads | Double: lines that read it | Double: flagged | Double: counted |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 161 | short | 5 | 940.047 | 0 | 0x75 | 40 | 1 | yes | 34 | 1 | 5 | yes | yes |
| 162 | weights | 0 | 1136.093 | 0 | 0x1239 | 1 | 1 | yes | 42 | 1 | 0 | yes | yes |
| 163 | short | 1 | 930.146 | 0 | 0x7a | 32 | 1 | yes | 17 | 1 | 1 | yes | yes |
| 164 | weights | 2 | 998.170 | 0 | 0x1cf | 33 | 0 | yes | 34 | 0 | none | n/a | yes |
| 165 | short | 1 | 887.944 | 0 | 0x4c | 44 | 1 | yes | 53 | 1 | 1 | yes | yes |
| 166 | weights | 4 | 936.929 | 0 | 0x1925 | 17 | 1 | yes | 53 | 1 | 4 | yes | yes |
| 167 | short | 0 | 855.472 | 0 | 0xaf | 28 | 1 | yes | 20 | 1 | 0 | yes | yes |
| 168 | weights | 3 | 838.970 | 0 | 0xea | 16 | 1 | yes | 14 | 1 | 3 | yes | yes |
| 169 | short | 6 | 840.089 | 0 | 0x8d | 8 | 1 | yes | 20 | 1 | 6 | yes | yes |
| 170 | weights | 1 | 1091.953 | 0 | 0x49e | 48 | 0 | yes | 33 | 0 | none | n/a | yes |
| 171 | short | 3 | 918.782 | 0 | 0x4 | 26 | 1 | yes | 30 | 1 | 3 | yes | yes |
| 172 | weights | 4 | 937.298 | 0 | 0x737 | 55 | 1 | yes | 42 | 1 | 4 | yes | yes |
| 173 | short | 5 | 912.238 | 0 | 0x58 | 1 | 1 | yes | 54 | 1 | 5 | yes | yes |
| 174 | weights | 1 | 838.053 | 0 | 0x1477 | 12 | 1 | yes | 17 | 1 | 1 | yes | yes |
| 175 | short | 2 | 906.966 | 0 | 0x16 | 4 | 1 | yes | 11 | 1 | 2 | yes | yes |
| 176 | weights | 0 | 840.393 | 0 | 0x105e | 34 | 1 | yes | 55 | 1 | 0 | yes | yes |
| 177 | short | 3 | 810.949 | 0 | 0x15 | 35 | 1 | yes | 37 | 1 | 3 | yes | yes |
| 178 | weights | 3 | 821.449 | 0 | 0x48 | 49 | 1 | yes | 35 | 1 | 3 | yes | yes |
| 179 | short | 2 | 921.701 | 0 | 0x16 | 27 | 1 | yes | 33 | 1 | 2 | yes | yes |
| 180 | weights | 4 | 1217.574 | 0 | 0x1866 | 34 | 1 | yes | 24 | 1 | 4 | yes | yes |
