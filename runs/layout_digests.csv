layout,file,digest
# written by scripts/layout_digest.py from the layouts of release 1.0 (commit 12dba98); GDS dates left out,,
closed,def,8765a5d4e949e44e5b26b9ab0b7c6c5a998eebd0ad7954281f816389f788aa03
closed,gds,64a2d3a15af0e34034011c9a7f6cf90318921d6bc3ba729d97241a179aab23ba
eco,def,3124de38c3c34214820a9553ff4118ec8f9e5235bc5ca61742e915141fda38d6
eco,gds,8abbaaa706f46f93eb0723b0f63298ff48c1ae1c5b31e8e06d82447c98f8cd8c
# the 1.1 GHz grade, from the layout of release 1.1 (commit 634baa4),,
grade,def,0c6e5bed509c8afabcaaa352d04069168e128b27688ef86621d64017109f185f
grade,gds,4c8d2825281b4e915c738f8f844d5c3102545ba8dd9a56d9fac59ae790947431
# the compact derivative, from the layout of runs 34 and 35,,
compact,def,c137f007a1b65bb3d38ffe4cd924e3964bfaefe44795407abb56b7b571a25633
compact,gds,673a1cb57d1afcc0976441ae27a0806bbeae8f2972d23c037ec934e3016a88fc
# the spare revision and the metal ECO, from the layouts of runs 49 and 51,,
spare,def,2877c4c0f2c53245932ff84fc79b59cf5abad9ebd5da4ff4139e4f6c92789532
spare,gds,39b77290ce3da2d7194bd7f60df232befc9c5cc1047d06f31b61a81eea01dcb0
metal,def,5e8fa51432d1d08fe1670a019d240411644d3bc78b8947cf312766faa0035cd8
metal,gds,328f9022e0e9f733a9f5d6f39f0d74eb7555aedb0f754ed6322f837d321aeca3
