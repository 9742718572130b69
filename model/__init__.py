"""Limpkin-SVD reference model"""
