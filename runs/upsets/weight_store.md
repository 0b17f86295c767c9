# Upsets of weight store

Written by `python3 tools/upset_campaign.py report` from the campaign runs on tree `9472c55`.

Time is in us after the interval start (for interval -1 after time 0, and for the interval
halves after the capture write of the word). Reads are those seen by the bench while the word
held the flipped value. An interval given as "5, in 1" was drawn as 5, whose capture does
not write the word, and the upset went in after the word's write in interval 1.

| Id | Case | Interval | Time (us) | Target | Word | Bit | Single: reads | Single: lines identical | Second bit | Double: reads | Double: lines that read it | Double: flagged | Double: counted |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 121 | short | 0 | 221.495 | 0 | 0x102 | 37 | 1 | yes | 21 | 111 | 0 | yes | yes |
| 122 | weights | 0 | 303.314 | 0 | 0x11e | 18 | 1 | yes | 1 | 35 | 0 | yes | yes |
| 123 | short | 1 | 568.941 | 1 | 0x2 | 30 | 65 | yes | 39 | 66 | 1 | yes | yes |
| 124 | weights | 3 | 672.438 | 0 | 0x20a | 11 | 129 | yes | 13 | 129 | 3 | yes | yes |
| 125 | short | 1 | 522.284 | 0 | 0x2 | 23 | 65 | yes | 39 | 66 | 1 | yes | yes |
| 126 | weights | 4 | 665.704 | 0 | 0x169 | 27 | 33 | yes | 19 | 35 | 4 | yes | yes |
| 127 | short | 5 | 592.123 | 0 | 0x100 | 10 | 65 | yes | 13 | 65 | 5 | yes | yes |
| 128 | weights | 0 | 563.658 | 2 | 0x2b | 11 | 33 | yes | 9 | 33 | 0 | yes | yes |
| 129 | short | 1 | 630.332 | 1 | 0x302 | 33 | 65 | yes | 34 | 66 | 1 | yes | yes |
| 130 | weights | 2 | 680.372 | 1 | 0x13e | 40 | 33 | yes | 33 | 34 | 2 | yes | yes |
| 131 | short | 4 | 518.418 | 1 | 0x3 | 42 | 65 | yes | 30 | 71 | 4 | yes | yes |
| 132 | weights | 0 | 364.332 | 2 | 0x38c | 14 | 1 | yes | 33 | 36 | 0 | yes | yes |
| 133 | short | 4 | 616.726 | 1 | 0x103 | 5 | 65 | yes | 4 | 71 | 4 | yes | yes |
| 134 | weights | 3 | 576.153 | 3 | 0x105 | 27 | 129 | yes | 26 | 129 | 3 | yes | yes |
| 135 | short | 2 | 616.838 | 2 | 0x200 | 8 | 65 | yes | 9 | 65 | 2 | yes | yes |
| 136 | weights | 2 | 542.578 | 0 | 0x22d | 38 | 33 | yes | 27 | 34 | 2 | yes | yes |
| 137 | short | 2 | 523.596 | 2 | 0x200 | 26 | 65 | yes | 35 | 65 | 2 | yes | yes |
| 138 | weights | 4 | 720.442 | 3 | 0x1c3 | 14 | 33 | yes | 40 | 35 | 4 | yes | yes |
| 139 | short | 1 | 559.361 | 2 | 0x203 | 5 | 41 | yes | 12 | 45 | 1 | yes | yes |
| 140 | weights | 1 | 653.722 | 1 | 0x117 | 2 | 129 | yes | 9 | 130 | 1 | yes | yes |
