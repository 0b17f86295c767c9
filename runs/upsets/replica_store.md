# Upsets of replica store

Written by `python3 tools/upset_campaign.py report` from the campaign runs on tree `9472c55`.

Time is in us after the interval start (for interval -1 after time 0, and for the interval
halves after the capture write of the word). Reads are those seen by the bench while the word
held the flipped value. An interval given as "5, in 1" was drawn as 5, whose capture does
not write the word, and the upset went in after the word's write in interval 1.

| Id | Case | Interval | Time (us) | Target | Word | Bit | Single: reads | Single: lines identical | Second bit | Double: reads | Double: lines that read it | Double: flagged | Double: counted |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 101 | short | 3 | 691.671 | 0 | 0x21c | 5 | 3 | yes | 33 | 2 | 3 | yes | yes |
| 102 | weights | 4 | 618.731 | 0 | 0x1873 | 33 | 4 | yes | 21 | 6 | 4 | yes | yes |
| 103 | short | 4 | 458.891 | 0 | 0xff7 | 6 | 5 | yes | 34 | 7 | 4 | yes | yes |
| 104 | weights | 2 | 706.335 | 0 | 0x79e | 18 | 1 | yes | 26 | 1 | 2 | yes | yes |
| 105 | short | 3 | 562.088 | 0 | 0x60c | 21 | 4 | yes | 37 | 4 | 3 | yes | yes |
| 106 | weights | 2 | 571.367 | 0 | 0x323 | 10 | 4 | yes | 27 | 4 | 2 | yes | yes |
| 107 | short | 1 | 491.776 | 0 | 0x3d9 | 26 | 5 | yes | 10 | 6 | 1 | yes | yes |
| 108 | weights | 4 | 485.879 | 0 | 0xea | 5 | 5 | yes | 9 | 8 | 4 | yes | yes |
| 109 | short | 3 | 567.341 | 0 | 0x1fd | 2 | 4 | yes | 21 | 4 | 3 | yes | yes |
| 110 | weights | 0 | 168.470 | 0 | 0x1fe | 19 | 1 | yes | 16 | 7 | 0 | yes | yes |
| 111 | short | 2 | 652.922 | 0 | 0x36e | 38 | 2 | yes | 28 | 2 | 2 | yes | yes |
| 112 | weights | 3 | 500.054 | 0 | 0x7f7 | 4 | 5 | yes | 33 | 5 | 3 | yes | yes |
| 113 | short | 4 | 472.375 | 0 | 0x7cd | 14 | 5 | yes | 20 | 6 | 4 | yes | yes |
| 114 | weights | 1 | 755.028 | 0 | 0x1a18 | 23 | 2 | yes | 20 | 5 | 1 | yes | yes |
| 115 | short | 3 | 586.764 | 0 | 0x68f | 1 | 4 | yes | 27 | 4 | 3 | yes | yes |
| 116 | weights | 3 | 494.658 | 0 | 0xd0 | 11 | 5 | yes | 14 | 5 | 3 | yes | yes |
| 117 | short | 0 | 289.438 | 0 | 0x117 | 34 | 5 | yes | 28 | 6 | 0 | yes | yes |
| 118 | weights | 4 | 601.777 | 0 | 0x12be | 31 | 4 | yes | 28 | 6 | 4 | yes | yes |
| 119 | short | 2 | 500.716 | 0 | 0x374 | 21 | 5 | yes | 15 | 5 | 2 | yes | yes |
| 120 | weights | 2 | 554.817 | 0 | 0xb5 | 13 | 4 | yes | 5 | 4 | 2 | yes | yes |
