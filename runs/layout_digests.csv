layout,file,digest
# written by scripts/layout_digest.py; GDS dates left out,,
closed,def,9b91fb8e8a4b6a09c92dbeef1392d73e2cd61f9df2a5665318cc3d90b6365a48
closed,gds,13c8d6096e4e8d6841956c9f356fc8c6de25d4a0f4b6a20330c28e8cb2eaf411
eco,def,f5bc3b81cae675a89e46a3da641da3a561466c179bc8084d09f02231bee64f74
eco,gds,e2008f68e8fdf6855038b0ba75081b808814ff056a76825dd95f128488ba6524
spare,def,5433d459c6d020db47c0f9d5e1a528b01aa8a47da90a59a05a14c4d17e797366
spare,gds,496e571ae13c2add9e76e1f4a5d2367073cc4c54a56f99bccf20f4262b1b183c
metal,def,c30f9855af80faf482f659b3b4138e9b7887f5c4746f726c39037b695a7d8e52
metal,gds,4774baa66c34a1ec14fed89d2ed2d356d3f15bc983915f3482ae4dc9876801ea
grade,def,89160614438643fcf5a38bb935c762654d36d76a37a153461247898e9e79a8f4
grade,gds,a48ec5fbe6cdc1651ef1b95577d285547d0e372c39c14ea9751d15c3cdfdda32
compact,def,5e0d1871938cd0a7165cce9384b0c4c24378795c1c44865552f8d5c75959e37b
compact,gds,05f5af712ce129d33d16187c9d6417a8a67fc04132e5aea8bc2ab2ecc4402e40
