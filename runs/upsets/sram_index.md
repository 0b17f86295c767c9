# Upsets of sram index

Written by `python3 tools/upset_campaign.py report` from the campaign runs on tree `9472c55`.

Time is in us after the interval start (for interval -1 after time 0, and for the interval
halves after the capture write of the word). Reads are those seen by the bench while the word
held the flipped value. An interval given as "5, in 1" was drawn as 5, whose capture does
not write the word, and the upset went in after the word's write in interval 1.

| Id | Case | Interval | Time (us) | Target | Word | Bit | Single: reads | Single: lines identical | Second bit | Double: reads | Double: lines that read it | Double: flagged | Double: counted |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 41 | short | 0 | 1.372 | 0 | 0x10100 | 22 | 5 | yes | 48 | 1 | 0 | yes | yes |
| 42 | weights | 0 | 1.081 | 0 | 0x10000 | 47 | 4 | yes | 21 | 1 | 0 | yes | yes |
| 43 | short | 6 | 188.392 | 0 | 0x10001 | 61 | 1 | yes | 25 | 1 | 6 | yes | yes |
| 44 | weights | 4 | 119.100 | 0 | 0x10100 | 47 | 1 | yes | 52 | 1 | 4 | yes | yes |
| 45 | short | 5 | 250.439 | 0 | 0x10100 | 32 | 2 | yes | 71 | 1 | 5 | yes | yes |
| 46 | weights | 3 | 306.785 | 0 | 0x10001 | 59 | 1 | yes | 13 | 1 | 3 | yes | yes |
| 47 | short | 4 | 241.062 | 0 | 0x10000 | 41 | 2 | yes | 50 | 1 | 4 | yes | yes |
| 48 | weights | 2 | 304.311 | 0 | 0x10001 | 33 | 2 | yes | 16 | 1 | 2 | yes | yes |
| 49 | short | 1 | 306.149 | 0 | 0x10105 | 10 | 2 | yes | 3 | 1 | 1 | yes | yes |
| 50 | weights | 1 | 360.667 | 0 | 0x10000 | 30 | 3 | yes | 19 | 1 | 1 | yes | yes |
| 51 | short | 1 | 105.547 | 0 | 0x10001 | 16 | 2 | yes | 42 | 1 | 1 | yes | yes |
| 52 | weights | 1 | 361.009 | 0 | 0x10101 | 62 | 2 | yes | 68 | 1 | 1 | yes | yes |
| 53 | short | 0 | 0.333 | 0 | 0x10000 | 44 | 3 | yes | 66 | 1 | 0 | yes | yes |
| 54 | weights | 1 | 343.877 | 0 | 0x10101 | 41 | 2 | yes | 4 | 1 | 1 | yes | yes |
| 55 | short | 0 | 1.124 | 0 | 0x10100 | 29 | 5 | yes | 63 | 1 | 0 | yes | yes |
| 56 | weights | 4 | 352.546 | 0 | 0x10100 | 62 | 1 | yes | 54 | 1 | 4 | yes | yes |
| 57 | short | 6 | 362.599 | 0 | 0x10001 | 18 | 1 | yes | 59 | 1 | 6 | yes | yes |
| 58 | weights | 2 | 257.219 | 0 | 0x10100 | 57 | 2 | yes | 42 | 1 | 2 | yes | yes |
| 59 | short | 4 | 303.229 | 0 | 0x10105 | 3 | 1 | yes | 59 | 1 | 4 | yes | yes |
| 60 | weights | 1 | 267.951 | 0 | 0x10101 | 8 | 2 | yes | 44 | 1 | 1 | yes | yes |
