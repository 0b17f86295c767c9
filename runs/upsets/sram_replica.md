# Upsets of sram replica

Written by `python3 tools/upset_campaign.py report` from the campaign runs on tree `9472c55`.

Time is in us after the interval start (for interval -1 after time 0, and for the interval
halves after the capture write of the word). Reads are those seen by the bench while the word
held the flipped value. An interval given as "5, in 1" was drawn as 5, whose capture does
not write the word, and the upset went in after the word's write in interval 1.

| Id | Case | Interval | Time (us) | Target | Word | Bit | Single: reads | Single: lines identical | Second bit | Double: reads | Double: lines that read it | Double: flagged | Double: counted |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 21 | short | 2 | 342.352 | 0 | 0x11f7f | 20 | 1 | yes | 14 | 1 | 2 | yes | yes |
| 22 | weights | 4 | 174.912 | 0 | 0x11053 | 54 | 1 | yes | 32 | 1 | 4 | yes | yes |
| 23 | short | 1 | 101.354 | 0 | 0x11888 | 43 | 2 | yes | 59 | 1 | 1 | yes | yes |
| 24 | weights | 1 | 69.521 | 0 | 0x1068b | 15 | 2 | yes | 8 | 1 | 1 | yes | yes |
| 25 | short | 1 | 69.705 | 0 | 0x11aac | 62 | 2 | yes | 34 | 1 | 1 | yes | yes |
| 26 | weights | 4 | 43.513 | 0 | 0x10a9f | 23 | 1 | yes | 47 | 1 | 4 | yes | yes |
| 27 | short | 4 | 219.878 | 0 | 0x1049d | 19 | 1 | yes | 9 | 1 | 4 | yes | yes |
| 28 | weights | 3 | 346.557 | 0 | 0x1155a | 26 | 1 | yes | 19 | 1 | 3 | yes | yes |
| 29 | short | 6 | 55.548 | 0 | 0x11541 | 7 | 1 | yes | 28 | 1 | 6 | yes | yes |
| 30 | weights | 4 | 190.136 | 0 | 0x10d6d | 24 | 1 | yes | 59 | 1 | 4 | yes | yes |
| 31 | short | 6 | 151.712 | 0 | 0x11756 | 19 | 1 | yes | 5 | 1 | 6 | yes | yes |
| 32 | weights | 3 | 310.231 | 0 | 0x116e5 | 19 | 1 | yes | 52 | 1 | 3 | yes | yes |
| 33 | short | 2 | 50.346 | 0 | 0x11e66 | 14 | 1 | yes | 69 | 1 | 2 | yes | yes |
| 34 | weights | 0 | 1.159 | 0 | 0x110f1 | 4 | 3 | yes | 43 | 1 | 0 | yes | yes |
| 35 | short | 2 | 35.976 | 0 | 0x11cfa | 71 | 1 | yes | 52 | 1 | 2 | yes | yes |
| 36 | weights | 2 | 196.254 | 0 | 0x11597 | 2 | 2 | yes | 67 | 1 | 2 | yes | yes |
| 37 | short | 1 | 194.889 | 0 | 0x115f5 | 51 | 2 | yes | 7 | 1 | 1 | yes | yes |
| 38 | weights | 2 | 70.685 | 0 | 0x117db | 20 | 2 | yes | 0 | 1 | 2 | yes | yes |
| 39 | short | 2 | 178.716 | 0 | 0x11c0e | 25 | 1 | yes | 5 | 1 | 2 | yes | yes |
| 40 | weights | 2 | 110.462 | 0 | 0x1144d | 11 | 2 | yes | 34 | 1 | 2 | yes | yes |
