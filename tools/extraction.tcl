# Of the extraction engine versions the layout tool offers, this one reads the worst paths of the top
# closest to sign-off's own extraction (runs/18).
set_extraction_version e6c046fa
