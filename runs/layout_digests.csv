layout,file,digest
# written by scripts/layout_digest.py from the layouts of release 1.0 (commit 12dba98); GDS dates left out,,
closed,def,8765a5d4e949e44e5b26b9ab0b7c6c5a998eebd0ad7954281f816389f788aa03
closed,gds,64a2d3a15af0e34034011c9a7f6cf90318921d6bc3ba729d97241a179aab23ba
eco,def,3124de38c3c34214820a9553ff4118ec8f9e5235bc5ca61742e915141fda38d6
eco,gds,8abbaaa706f46f93eb0723b0f63298ff48c1ae1c5b31e8e06d82447c98f8cd8c
