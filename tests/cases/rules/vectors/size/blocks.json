{
 "blocks": [
  {
   "fill_outcome": "REJECT",
   "flags": 0,
   "frame": 0,
   "h": 121,
   "index": 0,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 0,
   "lit_beats": 28,
   "ll_accuracy": 6,
   "malformed": false,
   "ml_accuracy": 6,
   "n": 109,
   "note": "131,073 bytes, one match",
   "out_beats": 0,
   "out_len": 0,
   "outcome": "REJECT",
   "reason": 7,
   "reasons_found": [
    7
   ],
   "repeat_codes": 0,
   "repeat_flag": 0,
   "s": 1,
   "seq_beats": 26,
   "status": "13000007",
   "tag": 0,
   "tree_form": 0,
   "wt_accuracy": 6
  },
  {
   "figures": {
    "lit_count": 150,
    "lit_crc": "87933039",
    "ml_total": 314,
    "seq_bytes": 72,
    "seq_count": 30,
    "seq_row_first": 253,
    "stream_bytes": [
     20,
     19,
     20,
     20
    ],
    "stream_row": [
     9,
     8,
     7,
     6
    ],
    "tree_bytes": 23
   },
   "fill_outcome": "PASS",
   "flags": 3,
   "frame": 0,
   "h": 121,
   "index": 1,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 1,
   "lit_beats": 38,
   "ll_accuracy": 6,
   "malformed": false,
   "ml_accuracy": 6,
   "n": 150,
   "note": "good block after the rule case",
   "out_beats": 6,
   "out_len": 187,
   "outcome": "PASS",
   "pieces": {
    "header": "c505006a09b001",
    "jump": "140013001400",
    "seq": "1ea851384a8d5213d4d8560320c640e40ea1ba6db1feff7f0768ed8f65309c0355c732f56cb6795c09db76ac66479644f5569876de5772bc2b6315523a7e335a32fe905220464803",
    "streams": [
     "697adeab42db5cd3392c568be3b479ac13e7800f",
     "5bf6059868e0066962133f3f8c037b8f765985",
     "be5bf015cbed9a3a808e35e248a1cd977ab8ab2d",
     "c898d1403d95d248d94b326468566c6cf4eb0d04"
    ],
    "tree": "1651cb94074004938a930a80a190951f9759e3a3ec9901"
   },
   "reason": 0,
   "reasons_found": [],
   "repeat_codes": 3,
   "repeat_flag": 0,
   "s": 30,
   "seq_beats": 57,
   "status": "100100bb",
   "tag": 1,
   "tree_form": 1,
   "wt_accuracy": 6
  },
  {
   "fill_outcome": "REJECT",
   "flags": 0,
   "frame": 1,
   "h": 121,
   "index": 2,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 0,
   "lit_beats": 28,
   "ll_accuracy": 6,
   "malformed": false,
   "ml_accuracy": 6,
   "n": 109,
   "note": "131,073 bytes, two matches",
   "out_beats": 0,
   "out_len": 0,
   "outcome": "REJECT",
   "reason": 7,
   "reasons_found": [
    7
   ],
   "repeat_codes": 0,
   "repeat_flag": 0,
   "s": 2,
   "seq_beats": 29,
   "status": "13020007",
   "tag": 2,
   "tree_form": 1,
   "wt_accuracy": 6
  },
  {
   "figures": {
    "lit_count": 150,
    "lit_crc": "709b0dcc",
    "ml_total": 322,
    "seq_bytes": 70,
    "seq_count": 30,
    "seq_row_first": 253,
    "stream_bytes": [
     21,
     20,
     21,
     20
    ],
    "stream_row": [
     9,
     8,
     7,
     6
    ],
    "tree_bytes": 24
   },
   "fill_outcome": "PASS",
   "flags": 3,
   "frame": 1,
   "h": 121,
   "index": 3,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 1,
   "lit_beats": 38,
   "ll_accuracy": 6,
   "malformed": false,
   "ml_accuracy": 6,
   "n": 150,
   "note": "good block after the rule case",
   "out_beats": 6,
   "out_len": 189,
   "outcome": "PASS",
   "pieces": {
    "header": "d505006a09c001",
    "jump": "150014001500",
    "seq": "1ea851388aa1a9aad8de016086d4e17651d25dffffff0e67255081af8ed44dac4918ba37886fb0b4690bc928f15a5a56f49752aefe5e29cd0ff52111a31d7bffce110060042d",
    "streams": [
     "bb36f20d01d411ebf0bceda15358cd161f717e6801",
     "b6d39b056deb89c8eaec805626a5465bcc5b8905",
     "f64d8ab946d838f853f0718ca79339dc872c7db102",
     "379609ca5114831e9e501a8d136e8dafaebcd102"
    ],
    "tree": "17414fcd03b1876620a9736cf57caf7e9a03bbc8c76de224"
   },
   "reason": 0,
   "reasons_found": [],
   "repeat_codes": 7,
   "repeat_flag": 0,
   "s": 30,
   "seq_beats": 57,
   "status": "100300bd",
   "tag": 3,
   "tree_form": 1,
   "wt_accuracy": 6
  },
  {
   "fill_outcome": "REJECT",
   "flags": 0,
   "frame": 2,
   "h": 121,
   "index": 4,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 0,
   "lit_beats": 28,
   "ll_accuracy": 6,
   "malformed": false,
   "ml_accuracy": 6,
   "n": 109,
   "note": "131,073 bytes, eight matches",
   "out_beats": 0,
   "out_len": 0,
   "outcome": "REJECT",
   "reason": 7,
   "reasons_found": [
    7
   ],
   "repeat_codes": 0,
   "repeat_flag": 0,
   "s": 8,
   "seq_beats": 33,
   "status": "13040007",
   "tag": 4,
   "tree_form": 0,
   "wt_accuracy": 6
  },
  {
   "figures": {
    "lit_count": 150,
    "lit_crc": "61b0adeb",
    "ml_total": 508,
    "seq_bytes": 75,
    "seq_count": 30,
    "seq_row_first": 253,
    "stream_bytes": [
     20,
     19,
     21,
     19
    ],
    "stream_row": [
     9,
     8,
     7,
     6
    ],
    "tree_bytes": 23
   },
   "fill_outcome": "PASS",
   "flags": 3,
   "frame": 2,
   "h": 121,
   "index": 5,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 1,
   "lit_beats": 38,
   "ll_accuracy": 6,
   "malformed": false,
   "ml_accuracy": 6,
   "n": 150,
   "note": "good block after the rule case",
   "out_beats": 6,
   "out_len": 190,
   "outcome": "PASS",
   "pieces": {
    "header": "dd05006a09b001",
    "jump": "140013001500",
    "seq": "1ea8e12855ca9909667b1603204e40d43607e1b2b0fcffffae0e80925a94bcb7318eb607e2d7992f89a53667d75740ce096f7657e7206b60d210331b460dc8c24fc019e578f4168a2a410a",
    "streams": [
     "665d5ba8b5fe554f1a0524b4582abf336e0811fb",
     "67c889dc7d78fcb411994d2107fbb4df5ccb3b",
     "46bf4019fd2866a76a1d68d212ec31d13ab0d03604",
     "459cffb58fd570890077030b95fd492f82db03"
    ],
    "tree": "16514bcd033065b202929e187eca4fdd21ccd68eb26706"
   },
   "reason": 0,
   "reasons_found": [],
   "repeat_codes": 6,
   "repeat_flag": 0,
   "s": 30,
   "seq_beats": 57,
   "status": "100500be",
   "tag": 5,
   "tree_form": 1,
   "wt_accuracy": 6
  },
  {
   "fill_outcome": "REJECT",
   "flags": 0,
   "frame": 3,
   "h": 121,
   "index": 6,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 0,
   "lit_beats": 28,
   "ll_accuracy": 6,
   "malformed": false,
   "ml_accuracy": 6,
   "n": 109,
   "note": "262,072 bytes, two matches",
   "out_beats": 0,
   "out_len": 0,
   "outcome": "REJECT",
   "reason": 7,
   "reasons_found": [
    7
   ],
   "repeat_codes": 0,
   "repeat_flag": 0,
   "s": 2,
   "seq_beats": 29,
   "status": "13060007",
   "tag": 6,
   "tree_form": 1,
   "wt_accuracy": 6
  },
  {
   "figures": {
    "lit_count": 150,
    "lit_crc": "570fd2e0",
    "ml_total": 578,
    "seq_bytes": 77,
    "seq_count": 30,
    "seq_row_first": 253,
    "stream_bytes": [
     20,
     18,
     21,
     20
    ],
    "stream_row": [
     9,
     8,
     7,
     6
    ],
    "tree_bytes": 62
   },
   "fill_outcome": "PASS",
   "flags": 3,
   "frame": 3,
   "h": 121,
   "index": 7,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 1,
   "lit_beats": 38,
   "ll_accuracy": 6,
   "malformed": false,
   "ml_accuracy": 6,
   "n": 150,
   "note": "good block after the rule case",
   "out_beats": 8,
   "out_len": 231,
   "outcome": "PASS",
   "pieces": {
    "header": "2507006a094c02",
    "jump": "140012001500",
    "seq": "1ea8e13047cd5484610b5b0e209250d5d003c1aa8acbffffbbda43428b1bf238a7be4e89cd19a541d745833f361044da41b709ba23370d2f60632b12c0ba5880fa6ea70ef0089e821867a5f701",
    "streams": [
     "167aacac75b57557d09f4649ffee9219a5202204",
     "c5d60d07356f91cef388be6c6dfa9436bd1a",
     "c77a42626970f000e421c1293da19b2dce79230e38",
     "a6c7d09419c98f64c8bc9f83081a7cf0b248bd5b"
    ],
    "tree": "f800000000000000000000000000000000500000000000300000000000000000000000000000000000000000000000000005122512240242432044422200"
   },
   "reason": 0,
   "reasons_found": [],
   "repeat_codes": 8,
   "repeat_flag": 0,
   "s": 30,
   "seq_beats": 55,
   "status": "100700e7",
   "tag": 7,
   "tree_form": 0,
   "wt_accuracy": 6
  },
  {
   "fill_outcome": "REJECT",
   "flags": 0,
   "frame": 4,
   "h": 121,
   "index": 8,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 0,
   "lit_beats": 28,
   "ll_accuracy": 6,
   "malformed": false,
   "ml_accuracy": 6,
   "n": 109,
   "note": "262,309 bytes, three matches, past 2^18",
   "out_beats": 0,
   "out_len": 0,
   "outcome": "REJECT",
   "reason": 7,
   "reasons_found": [
    7
   ],
   "repeat_codes": 0,
   "repeat_flag": 0,
   "s": 3,
   "seq_beats": 28,
   "status": "13080007",
   "tag": 8,
   "tree_form": 0,
   "wt_accuracy": 6
  },
  {
   "figures": {
    "lit_count": 150,
    "lit_crc": "aab9edb5",
    "ml_total": 347,
    "seq_bytes": 65,
    "seq_count": 30,
    "seq_row_first": 253,
    "stream_bytes": [
     21,
     20,
     20,
     18
    ],
    "stream_row": [
     9,
     8,
     7,
     6
    ],
    "tree_bytes": 62
   },
   "fill_outcome": "PASS",
   "flags": 3,
   "frame": 4,
   "h": 121,
   "index": 9,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 1,
   "lit_beats": 38,
   "ll_accuracy": 6,
   "malformed": false,
   "ml_accuracy": 6,
   "n": 150,
   "note": "good block after the rule case",
   "out_beats": 7,
   "out_len": 219,
   "outcome": "PASS",
   "pieces": {
    "header": "c506006a094c02",
    "jump": "150014001400",
    "seq": "1ea85128c59551d4e46231305a607472a1e6c5faffff6f4e9df24efd54a08d85a37c8a025346ed4cc4a2670d1dfee0051df9da10cf4fc5e202e0a74e387115500a",
    "streams": [
     "2f0e1cc11566e53113799a1fb632177dc486513e14",
     "af93748f5c01a5b3f82caddbe3c8cf8a1d47a990",
     "8371e8862e2fe5df5cd07cb2751eda9a3ec09222",
     "8a2f2be5be68fbb6babe468d1167cb3a5b0a"
    ],
    "tree": "f800000000000000000000000000000000500000000000001000000000000000000000000000000000000000000000000004132523430133443044421300"
   },
   "reason": 0,
   "reasons_found": [],
   "repeat_codes": 13,
   "repeat_flag": 0,
   "s": 30,
   "seq_beats": 55,
   "status": "100900db",
   "tag": 9,
   "tree_form": 0,
   "wt_accuracy": 6
  },
  {
   "figures": {
    "lit_count": 109,
    "lit_crc": "6bb3e932",
    "ml_total": 130963,
    "seq_bytes": 20,
    "seq_count": 1,
    "seq_row_first": 255,
    "stream_bytes": [
     15,
     15,
     15,
     13
    ],
    "stream_row": [
     9,
     8,
     7,
     6
    ],
    "tree_bytes": 22
   },
   "fill_outcome": "PASS",
   "flags": 1,
   "frame": 5,
   "h": 119,
   "index": 10,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 0,
   "lit_beats": 28,
   "ll_accuracy": 6,
   "malformed": false,
   "ml_accuracy": 6,
   "n": 109,
   "note": "131,072 bytes, one match",
   "out_beats": 4,
   "out_len": 113,
   "outcome": "PASS",
   "pieces": {
    "header": "740300da065801",
    "jump": "0f000f000f00",
    "seq": "01a811f00710fa0111fcffffffcf1f90ff000008",
    "streams": [
     "a50e66d58999f43f59aa65e629f205",
     "e3b5d967e21b6a15254c0010a50b32",
     "4530ce7bf3d028cc9e6e1b0c1c0836",
     "d73a817c9a93de6d76dc2a860d"
    ],
    "tree": "15618be801202a694f24d452be548ece047cf0a9384e"
   },
   "reason": 0,
   "reasons_found": [],
   "repeat_codes": 0,
   "repeat_flag": 0,
   "s": 1,
   "seq_beats": 28,
   "status": "100a0071",
   "tag": 10,
   "tree_form": 1,
   "wt_accuracy": 6
  },
  {
   "figures": {
    "lit_count": 150,
    "lit_crc": "efc68e71",
    "ml_total": 247,
    "seq_bytes": 67,
    "seq_count": 30,
    "seq_row_first": 253,
    "stream_bytes": [
     21,
     19,
     19,
     18
    ],
    "stream_row": [
     9,
     8,
     7,
     6
    ],
    "tree_bytes": 23
   },
   "fill_outcome": "PASS",
   "flags": 3,
   "frame": 5,
   "h": 121,
   "index": 11,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 1,
   "lit_beats": 38,
   "ll_accuracy": 6,
   "malformed": false,
   "ml_accuracy": 6,
   "n": 150,
   "note": "good block after the rule case",
   "out_beats": 6,
   "out_len": 180,
   "outcome": "PASS",
   "pieces": {
    "header": "8d05006a09a801",
    "jump": "150013001300",
    "seq": "1ea8c148a5980906d36c5b0c400e05b91e81e6f5ffffbb186f408df172cef055030bb6cb50986cf1a2970c74b341c287f784adb609cab45559471e8cf6701e30217a12",
    "streams": [
     "07afae443e5b0c6ec23d2da008c837186283ac1e24",
     "58f7660ecb6173abd62b760a8428adb3592956",
     "3db6bfc0383779d313fa2b8d21a8cce87aa865",
     "28d841574ad556fade1ef7ee0bee7e58b303"
    ],
    "tree": "1651cfea01e00cfd409747e14c2a092ad04c603fc61233"
   },
   "reason": 0,
   "reasons_found": [],
   "repeat_codes": 9,
   "repeat_flag": 0,
   "s": 30,
   "seq_beats": 57,
   "status": "100b00b4",
   "tag": 11,
   "tree_form": 1,
   "wt_accuracy": 6
  },
  {
   "figures": {
    "lit_count": 109,
    "lit_crc": "3ac82abd",
    "ml_total": 130963,
    "seq_bytes": 32,
    "seq_count": 8,
    "seq_row_first": 255,
    "stream_bytes": [
     16,
     15,
     15,
     13
    ],
    "stream_row": [
     9,
     8,
     7,
     6
    ],
    "tree_bytes": 62
   },
   "fill_outcome": "PASS",
   "flags": 1,
   "frame": 6,
   "h": 121,
   "index": 12,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 0,
   "lit_beats": 28,
   "ll_accuracy": 6,
   "malformed": false,
   "ml_accuracy": 6,
   "n": 109,
   "note": "131,072 bytes, eight matches",
   "out_beats": 6,
   "out_len": 166,
   "outcome": "PASS",
   "pieces": {
    "header": "1c0500da06fc01",
    "jump": "10000f000f00",
    "seq": "08a8913f10fa0111fcfffffff307f29ff7cffbe7fdf3fe79ff78ffe8fd038029",
    "streams": [
     "49be2654e0671c704c3b233b1cb89021",
     "43b8a56344676d94692b22bda47a46",
     "aa84a6fe1568dd6f23d1210de11a07",
     "f68bed891426c5bcac92845d3c"
    ],
    "tree": "f800000000000000000000000000000000400000000000002000000000000000000000000000000000000000000000000005243332430134441044501200"
   },
   "reason": 0,
   "reasons_found": [],
   "repeat_codes": 0,
   "repeat_flag": 0,
   "s": 8,
   "seq_beats": 33,
   "status": "100c00a6",
   "tag": 12,
   "tree_form": 0,
   "wt_accuracy": 6
  },
  {
   "figures": {
    "lit_count": 150,
    "lit_crc": "b101829d",
    "ml_total": 405,
    "seq_bytes": 68,
    "seq_count": 30,
    "seq_row_first": 253,
    "stream_bytes": [
     21,
     20,
     19,
     20
    ],
    "stream_row": [
     9,
     8,
     7,
     6
    ],
    "tree_bytes": 23
   },
   "fill_outcome": "PASS",
   "flags": 3,
   "frame": 6,
   "h": 121,
   "index": 13,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 1,
   "lit_beats": 38,
   "ll_accuracy": 6,
   "malformed": false,
   "ml_accuracy": 6,
   "n": 150,
   "note": "good block after the rule case",
   "out_beats": 6,
   "out_len": 184,
   "outcome": "PASS",
   "pieces": {
    "header": "ad05006a09b401",
    "jump": "150014001300",
    "seq": "1ea8e11c85503053534b5b0d30d80c561b31cab2f5ffffef93317221c080e4adcabe86c12c13b5b640b921c91a93635d5a67a192d8e6223da9eb7076bb436e41b4052bb6",
    "streams": [
     "05386cc94d62b407d52cc89d22139a46cb96653801",
     "2f80de23acc1bbc43f60bcb33aaa3088f339f6c0",
     "ff2d1067ec031e6f1e9c66d3e27ba44e496f03",
     "86434d1642271b3e61faac3264818bd84f955201"
    ],
    "tree": "16510fad0370905728f449f351fa009a1ebf9945638919"
   },
   "reason": 0,
   "reasons_found": [],
   "repeat_codes": 12,
   "repeat_flag": 0,
   "s": 30,
   "seq_beats": 57,
   "status": "100d00b8",
   "tag": 13,
   "tree_form": 1,
   "wt_accuracy": 6
  }
 ],
 "generated_by": "tests/cases/rules/gen_rules.py; do not edit",
 "set": "size"
}
