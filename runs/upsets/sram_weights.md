# Upsets of sram weights

Written by `python3 tools/upset_campaign.py report` from the campaign runs on tree `9472c55`.

Time is in us after the interval start (for interval -1 after time 0, and for the interval
halves after the capture write of the word). Reads are those seen by the bench while the word
held the flipped value. An interval given as "5, in 1" was drawn as 5, whose capture does
not write the word, and the upset went in after the word's write in interval 1.

| Id | Case | Interval | Time (us) | Target | Word | Bit | Single: reads | Single: lines identical | Second bit | Double: reads | Double: lines that read it | Double: flagged | Double: counted |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 61 | short | 1 | 416.318 | 0 | 0x12834 | 63 | 2 | yes | 34 | 1 | 1 | yes | yes |
| 62 | weights | 2 | 343.803 | 0 | 0x127e0 | 29 | 2 | yes | 60 | 1 | 2 | yes | yes |
| 63 | short | 1 | 340.276 | 0 | 0x12858 | 26 | 2 | yes | 8 | 1 | 1 | yes | yes |
| 64 | weights | 0 | 38.938 | 0 | 0x11f7a | 65 | 2 | yes | 43 | 2 | 0 | yes | yes |
| 65 | short | 6 | 428.135 | 0 | 0x12820 | 47 | 1 | yes | 66 | 1 | 6 | yes | yes |
| 66 | weights | 2 | 178.639 | 0 | 0x11d1c | 70 | 2 | yes | 46 | 1 | 2 | yes | yes |
| 67 | short | 2 | 334.849 | 0 | 0x12823 | 30 | 4 | yes | 55 | 1 | 2 | yes | yes |
| 68 | weights | 0 | 31.606 | 0 | 0x11bec | 53 | 2 | yes | 3 | 2 | 0 | yes | yes |
| 69 | short | 5 | 115.804 | 0 | 0x12806 | 3 | 2 | yes | 66 | 1 | 5 | yes | yes |
| 70 | weights | 3 | 308.995 | 0 | 0x1293b | 13 | 1 | yes | 62 | 1 | 3 | yes | yes |
| 71 | short | 0 | 27.859 | 0 | 0x12819 | 40 | 2 | yes | 31 | 2 | 0 | yes | yes |
| 72 | weights | 0 | 17.847 | 0 | 0x11c58 | 66 | 2 | yes | 1 | 2 | 0 | yes | yes |
| 73 | short | 6 | 72.798 | 0 | 0x12825 | 1 | 1 | yes | 16 | 1 | 6 | yes | yes |
| 74 | weights | 2 | 88.137 | 0 | 0x11ae0 | 49 | 2 | yes | 48 | 1 | 2 | yes | yes |
| 75 | short | 2 | 400.489 | 0 | 0x1281b | 46 | 4 | yes | 50 | 1 | 2 | yes | yes |
| 76 | weights | 1 | 20.022 | 0 | 0x12a99 | 60 | 2 | yes | 64 | 1 | 1 | yes | yes |
| 77 | short | 2 | 385.414 | 0 | 0x12816 | 61 | 4 | yes | 14 | 1 | 2 | yes | yes |
| 78 | weights | 3 | 300.704 | 0 | 0x12a8d | 61 | 1 | yes | 66 | 1 | 3 | yes | yes |
| 79 | short | 6 | 105.685 | 0 | 0x1280a | 2 | 1 | yes | 23 | 1 | 6 | yes | yes |
| 80 | weights | 0 | 26.224 | 0 | 0x1204e | 68 | 2 | yes | 71 | 2 | 0 | yes | yes |
