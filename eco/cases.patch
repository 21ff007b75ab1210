--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -7,6 +7,11 @@
 committed together with the generator. Do not edit them by hand, because the
 next run of the generator would overwrite your change.
 
+Release 1.2 adds the ``mask`` case for the channel mask. Its six files
+(``mask.cfg``, ``mask.hits``, ``mask.recs``, ``mask.cnts``, ``mask.mask`` and
+``mask.skew``) are written by the release 1.2 ``model/make_cases.py``, which
+also writes the release 1.1 cases exactly as before.
+
 Regenerating
 ------------
 
@@ -30,6 +35,9 @@
   other order.
 - A pair lies in the lateness band, where the chip may take either outcome
   (see Late pairs below).
+- In a case with masked channels, the unmasked hits alone give other records
+  or counters, the masks change nothing, or a port does not end with a masked
+  hit whose skew differs by 3 or more from that of its last unmasked hit.
 
 Cases
 -----
@@ -106,6 +114,13 @@
        paired from the oldest entry up at ``d`` of exactly ±16. Replacement of
        the first stored entry after a freed slot was refilled. Ageing steps
        that come while both units are busy. See below.
+   * - ``mask``
+     - ``MASK`` on nine strip ends
+     - 423
+     - 134
+     - Masked channels at both strip ends, at channels 0, 15, 16 and 31 and
+       in both halves of every port, beside unmasked neighbours. A hot masked
+       channel at the full port rate. See below.
 
 The ``clusters`` case contains the following scenes, each in its own crossing:
 
@@ -141,6 +156,24 @@
   older entries of the other end. An entry stored before one step is freed at
   the next, so four stores of its end afterwards replace nothing.
 
+The ``mask`` case masks strips 0, 5, 21, 47 and 48 at end A and strips 9, 31,
+32 and 58 at end B, which sets a bit in each of the eight ``MASK`` registers.
+Each masked strip end is sent with its partner and gives no record, while the
+partner waits in the pending table. It contains these scenes:
+
+- Masked strips beside paired neighbours (strips 1, 4, 6, 8, 10, 30, 33, 57
+  and 59). Strips 31 and 32 lie between 30 and 33, so that two single-strip
+  records replace one cluster of four strips.
+- Strip 21 inside strips 19 to 23 splits the cluster into 19-20 and 22-23.
+  Strips 47 and 48 split 45 to 50 at the boundary of ring banks 2 and 3.
+- Strip 5 at end A (TDC 0, channel 5) sends two of every three hits of its
+  port for 540 crossings, one every three crossings with the port's other
+  hits. Both units pair single strips around it, strip 5 at end B sends three
+  hits within the window of a hot hit, and no hot hit reaches ``HITS``,
+  ``PAIRS``, ``PENDING_REPLACED`` or a record.
+- After the closing pair every port sends one masked hit 35 crossings after
+  its crossing, which ``TDC_SKEW`` must not follow.
+
 Late pairs
 ~~~~~~~~~~
 
@@ -163,6 +196,8 @@
 
 Every file is read with ``$readmemh`` and holds one hexadecimal word per line.
 The files have no comment lines. ``idle.hits`` and ``idle.recs`` are empty.
+Only a case that masks channels has a ``.mask`` and a ``.skew`` file. Without
+them every ``MASK`` register is 0.
 
 .. list-table::
    :header-rows: 1
@@ -187,6 +222,14 @@
      - 16 bits
      - the expected counters at addresses 0x10 to 0x38 (41 words), read after
        a snapshot command once the last record has left
+   * - ``NAME.mask``
+     - 16 bits
+     - the ``MASK`` registers at addresses 0xC8 to 0xCF (8 words), written
+       before the run bit is set
+   * - ``NAME.skew``
+     - 16 bits
+     - the expected ``TDC_SKEW`` of ports 0 to 3 (4 words, bits 7:0), read
+       with the counters
 
 Sending the hits
 ~~~~~~~~~~~~~~~~
--- /dev/null
+++ b/tests/cases/mask.cfg
@@ -0,0 +1,134 @@
+0064
+0010
+0002
+07d0
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+01a7
+0086
--- /dev/null
+++ b/tests/cases/mask.hits
@@ -0,0 +1,423 @@
+08df001b4b
+88df001b47
+08e2003b4b
+88e2003b4d
+0907008057
+8907008051
+090a00a043
+890a00a043
+090d00c04a
+890d00c052
+092f010548
+892f010546
+0932012541
+8932012541
+0935014553
+8935014543
+095703ca50
+4957000a42
+895703ca54
+c957000a42
+095a03ea42
+495a002a5e
+895a03ea42
+c95a002a54
+497f032f48
+c97f032f58
+4982034f40
+c982034f40
+4985036f5c
+c985036f50
+09a702744e
+89a702744c
+09aa029445
+89aa02944b
+09ad02b441
+89ad02b441
+09b002d453
+89b002d44f
+09b302f445
+89b302f44f
+49cf01b94a
+c9cf01b942
+49d201d94c
+c9d201d94c
+49d501f940
+c9d501f940
+49d8021940
+c9d8021940
+49db023954
+c9db023956
+49de025956
+c9de025948
+0a06004009
+8a06004009
+0a0900bd6a
+4a09004068
+ca09004064
+0a0c00bdc1
+0a0f00613f
+8a0f006135
+0a1200be88
+4a1200817f
+ca12008189
+0a1500bef4
+0a18008264
+8a18008258
+0a1b00bfac
+4a1b00e2b9
+ca1b00e2bc
+0a1e00a014
+0a2100c378
+8a2100c373
+0a2400a0df
+4a240123d6
+ca240123e1
+0a2700a139
+0a2a00e484
+8a2a00e487
+0a2d00a1ec
+4a2d0164e8
+ca2d0164f6
+0a3000a246
+0a330165a3
+8a330165a7
+0a3600a313
+4a36028611
+ca3602860f
+0a3900a370
+0a3c0186c6
+8a3c0186cf
+0a3f00a42e
+4a3f02c722
+ca3f02c721
+0a4200a48e
+0a4501a7e9
+8a4501a7f6
+0a4800a551
+4a4802e842
+ca4802e83f
+0a4b00a5a8
+0a4e02291b
+8a4e02290f
+0a5100a67b
+4a5103896a
+ca51038969
+0a5400a6ca
+0a57024a2f
+8a57024a26
+0a5a00a79b
+4a5a03aa83
+ca5a03aa8b
+0a5d00a7f6
+0a60030b4a
+8a60030b53
+0a6300a8bb
+4a63004ba1
+8a6300a8bd
+ca63004ba5
+0a6600a90b
+0a69032c66
+8a69032c71
+0a6c00a9c0
+4a6c008cc8
+ca6c008cc6
+0a6f00aa34
+0a72036da0
+8a72036d93
+0a7500aae7
+4a7500ede0
+ca7500ede6
+0a7800ab5d
+0a7b03aead
+8a7b03aebd
+0a7e00ac05
+4a7e012eff
+ca7e012f09
+0a8100ac75
+0a84004fcb
+8a84004fd6
+0a8700ad21
+4a8701702c
+ca8701703a
+0a8a00ad8c
+0a8d0070f6
+8a8d0070e6
+0a9000ae41
+4a9002913d
+ca90029143
+0a9300aea8
+0a9600920f
+8a96009217
+0a9900af66
+4a9902d27b
+ca9902d27a
+0a9c00afd8
+0a9f00d325
+8a9f00d328
+0aa200b08e
+4aa202f38d
+caa202f391
+0aa500b0e6
+0aa800f44f
+8aa800f457
+0aab00b1a5
+4aab0394b4
+caab0394bc
+0aae00b21c
+0ab1017577
+8ab1017587
+0ab400b2d3
+4ab403b5c9
+cab403b5cd
+0ab700b339
+0aba019687
+8aba019685
+0abd00b3f3
+4abd0056f1
+cabd0056ea
+0ac000b449
+0ac301b79e
+8ac301b7ae
+0ac600b518
+4ac600980b
+cac6009818
+0ac900b577
+0acc0238d7
+8acc0238ce
+0acf00b624
+4acf00f938
+cacf00f942
+0ad200b69e
+0ad50259e5
+8ad50259f5
+0ad800b740
+4ad8013a47
+cad8013a42
+0adb00b7ab
+0ade031b12
+8ade031b10
+0ae100b862
+4ae1017b5e
+cae1017b6e
+0ae400b8cd
+0ae7033c32
+8ae7033c29
+0aea00b992
+4aea029c89
+caea029c82
+0aed00b9fc
+0af0037d3f
+8af0037d47
+0af300bab9
+4af302ddbd
+caf302ddb4
+0af600bb10
+0af903be67
+8af903be5a
+0afc00bbd4
+4afc02fecd
+cafc02febe
+0aff00bc2e
+0b02005f8d
+8b02005f8b
+0b0500bcf8
+4b05039fff
+cb05039ffa
+0b0800bd4d
+0b0b0060a6
+8b0b0060a0
+0b0e00be17
+4b0e03a103
+cb0e03a10e
+0b1100be61
+0b140081ce
+8b140081c0
+0b1700bf32
+4b1700422c
+8b1700bf34
+cb17004233
+0b1a00bf80
+0b1d00c2ec
+8b1d00c2e5
+0b2000a041
+4b20008353
+cb2000835a
+0b2300a0ae
+0b2600e421
+8b2600e415
+0b2900a178
+4b2900e474
+cb2900e46b
+0b2c00a1d2
+0b2f01652d
+8b2f016538
+0b3200a296
+4b320125a0
+cb3201259f
+0b3500a2e8
+0b3801865d
+8b3801865e
+0b3b00a3b6
+4b3b0166bb
+cb3b0166c3
+0b3e00a414
+0b4101a765
+8b4101a76e
+0b4400a4cc
+4b440287ca
+cb440287d8
+0b4700a537
+0b4a022898
+8b4a02289b
+0b4d00a5eb
+4b4d02c8fa
+cb4d02c8ec
+0b5000a648
+0b530249a9
+8b530249a8
+0b5600a70a
+4b5602e9fb
+cb5602ea07
+0b5900a775
+0b5c030ad1
+8b5c030ad2
+0b5f00a829
+4b5f038b2f
+cb5f038b3a
+0b6200a890
+0b65032beb
+8b65032bf5
+0b6800a944
+4b6803ac4a
+cb6803ac47
+0b6b00a9bf
+0b6e036d0a
+8b6e036cfa
+0b7100aa7e
+4b71004d69
+cb71004d5b
+0b7400aad9
+0b7703ae22
+8b7703ae2a
+0b7a00ab9a
+4b7a008e9b
+cb7a008e8b
+0b7d00abea
+0b80004f63
+8b80004f57
+0b8300acab
+4b8300efbb
+cb8300efc2
+0b8600ad0c
+0b8900706d
+8b8900706b
+0b8c00addc
+4b8c0130c5
+cb8c0130c9
+0b8f00ae39
+0b92009197
+8b920091a3
+0b9500aeed
+4b950171ef
+cb950171f8
+0b9800af4d
+0b9b00d2b2
+8b9b00d2b5
+0b9e00b01e
+4b9e029318
+cb9e02930d
+0ba100b066
+0ba400f3d7
+8ba400f3d8
+0ba700b132
+4ba702d42f
+cba702d428
+0baa00b189
+0bad0174e3
+8bad0174de
+0bb000b252
+4bb002f555
+cbb002f55c
+0bb300b2a8
+0bb6019602
+8bb6019607
+0bb900b371
+4bb903965e
+cbb9039667
+0bbc00b3da
+0bbf01b723
+8bbf01b727
+0bc200b49a
+4bc203b7a2
+cbc203b796
+0bc500b4e2
+0bc8023849
+8bc802384e
+0bcb00b5b3
+4bcb0058ae
+8bcb00b5b5
+cbcb00589f
+0bce00b60a
+0bd1025970
+8bd102596f
+0bd400b6c6
+4bd40099ca
+cbd40099d3
+0bd700b73c
+0bda031a9e
+8bda031a99
+0bdd00b7e3
+4bdd00faec
+cbdd00faf2
+0be000b85c
+0be3033bad
+8be3033b9d
+0be600b901
+4be6013c02
+cbe6013c00
+0be900b970
+0bec037cd6
+8bec037cd6
+0bef00ba24
+4bef017d38
+cbef017d2f
+0bf200ba97
+0bf503bdda
+8bf503bde7
+0bf800bb4e
+4bf8029e48
+cbf8029e4e
+0bfb00bba4
+0bfe005f21
+8bfe005f17
+0c0100bc6d
+4c0102df5a
+cc0102df6a
+0c0400bcd8
+0c07006038
+8c07006043
+0c0a00bd92
+4c0a02e099
+cc0a02e08c
+0c0d00bdf5
+0c1000814c
+8c10008140
+0c1300bea7
+4c130381a9
+cc130381b0
+0c1600bf02
+0c1900c274
+8c1900c279
+0c1c00bfce
+4c1c03a2ca
+cc1c03a2cf
+0c1f00a032
+4c3e03c6c6
+cc3e03c6c6
+4c4103e6c2
+cc4103e6c2
+0c4a00a4e0
+4c4d01e543
+8c5003e5a6
+cc53034609
--- /dev/null
+++ b/tests/cases/mask.recs
@@ -0,0 +1,134 @@
+8da0459f
+90210680
+902185df
+92a204e0
+92a28562
+9527865f
+95284721
+97ae461e
+97aec6c1
+9a24c91f
+9a25895e
+9cab48c1
+9cac49e1
+a0008520
+a03884c0
+a090c741
+a0c9049e
+a12107c1
+a159c75f
+a1b186a0
+a1ea477e
+a241c4bf
+a27ac5fe
+a2d2c4bf
+a30d0600
+a363055e
+a39d8420
+a3f345fe
+a42dc400
+a48446a1
+a4bf0520
+a5148541
+a54f44ff
+a5a605de
+a5d8847f
+a636457e
+a66904e0
+a6c6c721
+a6f9c47f
+a75746be
+a78a449e
+a7e0861e
+a81ac67e
+a870c5c2
+a8ad041f
+a901067f
+a93d8740
+a99184df
+a9cdc5ff
+aa21c67f
+aa5f071f
+aab2c7fe
+aaef457f
+ab4304c0
+ab7885a0
+abd344de
+ac09063e
+ac644641
+ac99c7be
+acf485be
+ad2a4480
+ad860620
+adbac4de
+ae1645a1
+ae4d04a0
+aea6c47f
+aedd8701
+af374401
+af6dc4a1
+afc08580
+afff0780
+b050c460
+b08f451e
+b0e104e1
+b11885ff
+b1718500
+b1a906df
+b201c761
+b239c5e1
+b292c65e
+b2ca47e0
+b32307bf
+b35ac7ff
+b3b3453e
+b3ed063e
+b444473f
+b47d8661
+b4d48500
+b50dc43e
+b566063f
+b59f069e
+b5f6461e
+b62f4500
+b686c442
+b6b88441
+b71744df
+b7490662
+b7a087a1
+b7d9c7df
+b830c580
+b86a44ff
+b8c107be
+b8fac67e
+b951867f
+b98d0641
+b9e1c6ff
+ba1d8560
+ba72c400
+baadc71f
+bb03049f
+bb3f045e
+bb9344bf
+bbcf4781
+bc24457f
+bc5884c1
+bcb485e0
+bce905de
+bd460760
+bd79c5ff
+bdd644a2
+be0a4420
+be66c6c0
+be9ac661
+bef7441e
+bf2d057f
+bf808781
+bfbd845e
+c010c7be
+c04dc641
+c0a104c1
+c0df059f
+c13186df
+c16f459f
+c36f8840
--- /dev/null
+++ b/tests/cases/mask.cnts
@@ -0,0 +1,41 @@
+0048
+0047
+004c
+0047
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0046
+0045
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0086
+000a
--- /dev/null
+++ b/tests/cases/mask.mask
@@ -0,0 +1,8 @@
+0021
+0020
+8000
+0001
+0200
+8000
+0001
+0400
--- /dev/null
+++ b/tests/cases/mask.skew
@@ -0,0 +1,4 @@
+00f7
+00f2
+00f7
+00f2
