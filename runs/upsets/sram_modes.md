# Upsets of sram modes

Written by `python3 tools/upset_campaign.py report` from the campaign runs on tree `9472c55`.

Time is in us after the interval start (for interval -1 after time 0, and for the interval
halves after the capture write of the word). Reads are those seen by the bench while the word
held the flipped value. An interval given as "5, in 1" was drawn as 5, whose capture does
not write the word, and the upset went in after the word's write in interval 1.

| Id | Case | Interval | Time (us) | Target | Word | Bit | Single: reads | Single: lines identical | Second bit | Double: reads | Double: lines that read it | Double: flagged | Double: counted |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 81 | short | -1 | 21.360 | 0 | 0x103c1 | 30 | 1 | yes | 50 | 1 | none | n/a | yes |
| 82 | weights | -1 | 21.379 | 0 | 0x10377 | 43 | 1 | yes | 0 | 1 | none | n/a | yes |
| 83 | short | -1 | 4.120 | 0 | 0x10221 | 26 | 1 | yes | 6 | 1 | none | n/a | yes |
| 84 | weights | -1 | 17.448 | 0 | 0x103ac | 52 | 1 | yes | 27 | 1 | none | n/a | yes |
| 85 | short | -1 | 12.493 | 0 | 0x10357 | 41 | 1 | yes | 48 | 1 | none | n/a | yes |
| 86 | weights | -1 | 14.993 | 0 | 0x1024d | 22 | 1 | yes | 62 | 1 | none | n/a | yes |
| 87 | short | -1 | 13.211 | 0 | 0x103ff | 34 | 1 | yes | 31 | 1 | none | n/a | yes |
| 88 | weights | -1 | 18.589 | 0 | 0x102f6 | 55 | 1 | yes | 61 | 1 | none | n/a | yes |
| 89 | short | -1 | 7.882 | 0 | 0x103af | 57 | 1 | yes | 3 | 1 | none | n/a | yes |
| 90 | weights | -1 | 3.726 | 0 | 0x10304 | 41 | 1 | yes | 44 | 1 | none | n/a | yes |
| 91 | short | -1 | 11.799 | 0 | 0x10231 | 42 | 1 | yes | 27 | 1 | none | n/a | yes |
| 92 | weights | -1 | 10.491 | 0 | 0x102a8 | 53 | 1 | yes | 8 | 1 | none | n/a | yes |
| 93 | short | -1 | 10.999 | 0 | 0x102c9 | 61 | 1 | yes | 64 | 1 | none | n/a | yes |
| 94 | weights | -1 | 16.621 | 0 | 0x103b5 | 19 | 1 | yes | 65 | 1 | none | n/a | yes |
| 95 | short | -1 | 20.984 | 0 | 0x1036a | 71 | 1 | yes | 66 | 1 | none | n/a | yes |
| 96 | weights | -1 | 8.218 | 0 | 0x1028d | 14 | 1 | yes | 58 | 1 | none | n/a | yes |
| 97 | short | -1 | 8.697 | 0 | 0x1029d | 16 | 1 | yes | 24 | 1 | none | n/a | yes |
| 98 | weights | -1 | 12.728 | 0 | 0x102c0 | 55 | 1 | yes | 0 | 1 | none | n/a | yes |
| 99 | short | -1 | 20.624 | 0 | 0x103db | 63 | 1 | yes | 17 | 1 | none | n/a | yes |
| 100 | weights | -1 | 9.419 | 0 | 0x10342 | 40 | 1 | yes | 7 | 1 | none | n/a | yes |
