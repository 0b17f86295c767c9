# Upsets of sram half

Written by `python3 tools/upset_campaign.py report` from the campaign runs on tree `9472c55`.

Time is in us after the interval start (for interval -1 after time 0, and for the interval
halves after the capture write of the word). Reads are those seen by the bench while the word
held the flipped value. An interval given as "5, in 1" was drawn as 5, whose capture does
not write the word, and the upset went in after the word's write in interval 1.

| Id | Case | Interval | Time (us) | Target | Word | Bit | Single: reads | Single: lines identical | Second bit | Double: reads | Double: lines that read it | Double: flagged | Double: counted |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | short | 5, in 1 | 0.086 | 1 | 0xe037 | 48 | 1 | yes | 58 | 1 | 1 | yes | yes |
| 2 | weights | 2 | 192.492 | 1 | 0x61b2 | 48 | 1 | yes | 20 | 1 | 2 | yes | yes |
| 3 | short | 0 | 5.597 | 1 | 0x6011 | 48 | 1 | yes | 41 | 1 | 0 | yes | yes |
| 4 | weights | 1 | 3.301 | 1 | 0xe0f4 | 36 | 1 | yes | 40 | 1 | 1 | yes | yes |
| 5 | short | 0 | 9.018 | 1 | 0x2028 | 7 | 1 | yes | 48 | 1 | 0 | yes | yes |
| 6 | weights | 0 | 207.650 | 1 | 0x37a6 | 2 | 1 | yes | 34 | 1 | 0 | yes | yes |
| 7 | short | 6 | 16.213 | 1 | 0x7009 | 38 | 1 | yes | 58 | 1 | 6 | yes | yes |
| 8 | weights | 1 | 21.373 | 1 | 0x87a6 | 19 | 1 | yes | 16 | 1 | 1 | yes | yes |
| 9 | short | 2 | 1.913 | 1 | 0x2008 | 10 | 1 | yes | 59 | 1 | 2 | yes | yes |
| 10 | weights | 3 | 372.621 | 1 | 0xf187 | 8 | 1 | yes | 65 | 1 | 3 | yes | yes |
| 11 | short | 6 | 0.590 | 1 | 0x6062 | 19 | 1 | yes | 26 | 1 | 6 | yes | yes |
| 12 | weights | 1 | 131.793 | 1 | 0x9351 | 18 | 1 | yes | 52 | 1 | 1 | yes | yes |
| 13 | short | 5 | 0.763 | 1 | 0xa031 | 35 | 1 | yes | 22 | 1 | 5 | yes | yes |
| 14 | weights | 3 | 87.652 | 1 | 0xa1d6 | 45 | 1 | yes | 36 | 1 | 3 | yes | yes |
| 15 | short | 6 | 7.862 | 1 | 0x32 | 14 | 1 | yes | 29 | 1 | 6 | yes | yes |
| 16 | weights | 3 | 51.601 | 1 | 0xe22b | 6 | 1 | yes | 63 | 1 | 3 | yes | yes |
| 17 | short | 2 | 0.936 | 1 | 0x6010 | 2 | 1 | yes | 27 | 1 | 2 | yes | yes |
| 18 | weights | 4 | 332.524 | 1 | 0x621a | 35 | 1 | yes | 63 | 1 | 4 | yes | yes |
| 19 | short | 2 | 0.348 | 1 | 0x4013 | 56 | 1 | yes | 18 | 1 | 2 | yes | yes |
| 20 | weights | 2 | 78.410 | 1 | 0x5 | 43 | 1 | yes | 71 | 1 | 2 | yes | yes |
