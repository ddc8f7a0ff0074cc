{
 "blocks": [
  {
   "fill_outcome": "REJECT",
   "flags": 8,
   "frame": 0,
   "h": 73,
   "index": 0,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 0,
   "lit_beats": 35,
   "ll_accuracy": 6,
   "malformed": true,
   "ml_accuracy": 6,
   "n": 140,
   "note": "h 73, weight 15 in beat 1, tlast on weight beat 2",
   "out_beats": 0,
   "out_len": 0,
   "outcome": "REJECT",
   "reason": 5,
   "reasons_found": [
    5
   ],
   "repeat_codes": 0,
   "repeat_flag": 0,
   "s": 20,
   "seq_beats": 3,
   "status": "13000005",
   "tag": 0,
   "tree_form": 0,
   "wt_accuracy": 6
  },
  {
   "figures": {
    "lit_count": 150,
    "lit_crc": "7fe24502",
    "ml_total": 902,
    "seq_bytes": 78,
    "seq_count": 30,
    "seq_row_first": 253,
    "stream_bytes": [
     20,
     20,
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
   "out_beats": 7,
   "out_len": 194,
   "outcome": "PASS",
   "pieces": {
    "header": "fd05006a09b401",
    "jump": "140014001500",
    "seq": "1ea8e11c56860a30ccb65c0e300629b8210751320ccbffff2c6f07cb4106330c55684c2f6f240e9e05b2c829bf63478f835b8856e611b41ad4b70e91ddac8a4a2ef07bc6466b167e0109818ad905",
    "streams": [
     "55a408e1e989325fc8c7854e363f2ec0b8678802",
     "c66be7b340acb015fb37d56da5a10c466096e505",
     "4ba64571c7d2eacd8406d7f85133385e67a85b671f",
     "68af4fe841f29a0605cf35120356c2dae5dcea"
    ],
    "tree": "16510fcd036036abc5f38f28e54ba5eef04cf678265b33"
   },
   "reason": 0,
   "reasons_found": [],
   "repeat_codes": 4,
   "repeat_flag": 0,
   "s": 30,
   "seq_beats": 57,
   "status": "100100c2",
   "tag": 1,
   "tree_form": 1,
   "wt_accuracy": 6
  },
  {
   "fill_outcome": "REJECT",
   "flags": 8,
   "frame": 1,
   "h": 121,
   "index": 2,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 0,
   "lit_beats": 38,
   "ll_accuracy": 6,
   "malformed": true,
   "ml_accuracy": 6,
   "n": 150,
   "note": "literal-length count 100, tlast on its count beat 2",
   "out_beats": 0,
   "out_len": 0,
   "outcome": "REJECT",
   "reason": 5,
   "reasons_found": [
    5
   ],
   "repeat_codes": 0,
   "repeat_flag": 0,
   "s": 25,
   "seq_beats": 11,
   "status": "13020005",
   "tag": 2,
   "tree_form": 1,
   "wt_accuracy": 6
  },
  {
   "figures": {
    "lit_count": 150,
    "lit_crc": "d0875f05",
    "ml_total": 304,
    "seq_bytes": 70,
    "seq_count": 30,
    "seq_row_first": 253,
    "stream_bytes": [
     20,
     21,
     20,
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
   "out_beats": 8,
   "out_len": 226,
   "outcome": "PASS",
   "pieces": {
    "header": "fd06006a095402",
    "jump": "140015001400",
    "seq": "1ea871284ca9990ad56ecd1040c5b0a40381d65affffff6c400571c91a2667889f50d4a66a69b8aa1b3d5e95357d72ac13e6ec6cb1d04ebce9d84338ea02f904b5033c0619e4",
    "streams": [
     "565445094ac3441ad60a8963dbf7b364a1eb2a1c",
     "9895c69dd96e5d701879bc8add6f25ff088b456502",
     "a74fdb99beec0343f07c03ca585f67a80b816407",
     "b68296491340f6d8245713de80c69b7f5c3e5603"
    ],
    "tree": "f800000000000000000000000000000000500000000000102000000000000000000000000000000000000000000000000004332430441121452044422200"
   },
   "reason": 0,
   "reasons_found": [],
   "repeat_codes": 6,
   "repeat_flag": 0,
   "s": 30,
   "seq_beats": 55,
   "status": "100300e2",
   "tag": 3,
   "tree_form": 0,
   "wt_accuracy": 6
  },
  {
   "fill_outcome": "REJECT",
   "flags": 8,
   "frame": 2,
   "h": 8,
   "index": 4,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 0,
   "lit_beats": 30,
   "ll_accuracy": 6,
   "malformed": true,
   "ml_accuracy": 6,
   "n": 120,
   "note": "weight-table counts cut after beat 1, weight 8 without a count",
   "out_beats": 0,
   "out_len": 0,
   "outcome": "REJECT",
   "reason": 5,
   "reasons_found": [
    5
   ],
   "repeat_codes": 0,
   "repeat_flag": 0,
   "s": 20,
   "seq_beats": 19,
   "status": "13040005",
   "tag": 4,
   "tree_form": 1,
   "wt_accuracy": 6
  },
  {
   "figures": {
    "lit_count": 150,
    "lit_crc": "3cd69dc2",
    "ml_total": 563,
    "seq_bytes": 72,
    "seq_count": 30,
    "seq_row_first": 253,
    "stream_bytes": [
     18,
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
    "tree_bytes": 24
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
   "out_len": 185,
   "outcome": "PASS",
   "pieces": {
    "header": "b505006a09a801",
    "jump": "120014001400",
    "seq": "1ea8c130e72035a9d2e26203508cdcac1603c11e2eacffff7f3674449f8381324a863ffecae84b3c5712589ae262af5d9c6f04a0aa1aba07afb14f2892817865531c579972fc1706",
    "streams": [
     "67d8c727d7fdf4760ad32724fbcd2594f9af",
     "69cc80ea2c21e6efa85f5e634cc2d7e1b32a1805",
     "014ce7f315b82891ee7bc767488be1c87e599106",
     "2732252d35c36ae7d0de5f5ae69e0064bd26"
    ],
    "tree": "175113e7013088536999fa9dec5792a7128f4d73602c3103"
   },
   "reason": 0,
   "reasons_found": [],
   "repeat_codes": 9,
   "repeat_flag": 0,
   "s": 30,
   "seq_beats": 57,
   "status": "100500b9",
   "tag": 5,
   "tree_form": 1,
   "wt_accuracy": 6
  },
  {
   "fill_outcome": "REJECT",
   "flags": 8,
   "frame": 3,
   "h": 40,
   "index": 6,
   "inherited_repeat_uses": 0,
   "kind": "block",
   "last": 0,
   "lit_beats": 33,
   "ll_accuracy": 6,
   "malformed": true,
   "ml_accuracy": 6,
   "n": 130,
   "note": "h 40, tlast on weight beat 1, literals above symbol 15",
   "out_beats": 0,
   "out_len": 0,
   "outcome": "REJECT",
   "reason": 5,
   "reasons_found": [
    5
   ],
   "repeat_codes": 0,
   "repeat_flag": 0,
   "s": 20,
   "seq_beats": 2,
   "status": "13060005",
   "tag": 6,
   "tree_form": 0,
   "wt_accuracy": 6
  },
  {
   "figures": {
    "lit_count": 150,
    "lit_crc": "9e1480fe",
    "ml_total": 108,
    "seq_bytes": 65,
    "seq_count": 30,
    "seq_row_first": 253,
    "stream_bytes": [
     19,
     19,
     20,
     19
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
   "out_beats": 6,
   "out_len": 179,
   "outcome": "PASS",
   "pieces": {
    "header": "8505006a09ac01",
    "jump": "130013001400",
    "seq": "1ea8a128e50ca5829a0adb4048402cefc1b2db4c98178891f1af003b8d1e59b0671b4ab0229b18d895b920a20b830297e5f34b831add48825ce504932ef28c5751",
    "streams": [
     "99831a68d78565192a37f1bd235c6a2dab3cc6",
     "45eb09e8475fc4a9b1bdcfeaba5bd908ead311",
     "754d02c590eb6e4079622e8b67091d5b54f54f02",
     "f853cb9fd01eb0d44bb2022673e7b7a6bfa70f"
    ],
    "tree": "174197ea011011aaca083db13349bf7bf66197e8b1367112"
   },
   "reason": 0,
   "reasons_found": [],
   "repeat_codes": 6,
   "repeat_flag": 0,
   "s": 30,
   "seq_beats": 57,
   "status": "100700b3",
   "tag": 7,
   "tree_form": 1,
   "wt_accuracy": 6
  }
 ],
 "generated_by": "tests/cases/rules/gen_rules.py; do not edit",
 "set": "partial"
}
