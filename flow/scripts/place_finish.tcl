# Supplies of the cells added in placement

global_connect
