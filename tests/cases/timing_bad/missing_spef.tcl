# Partition parasitics that were never written
set block_spef [file join [file dirname $block_spef] absent.spef]
