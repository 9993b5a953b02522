set platform $::env(PLATFORM_DIR)
read_db build/final.odb
write_def $platform/final.def
